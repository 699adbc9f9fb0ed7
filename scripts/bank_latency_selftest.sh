#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${WORK:-${CHECKS_DIR:-$root/build/checks}/bank_latency_selftest}
mkdir -p "$work"

# A lane bank that registers its read data one cycle late must break the proof.
TASKS=prove PATCH=$root/tests/cases/bank_latency_extra_stage.patch WORK=$work/extra_stage \
  "$root/scripts/bank_latency.sh" > "$work/extra_stage.log" 2>&1
status=$?
if [ $status -eq 1 ] && grep -q "^FAIL prove:.*failed assertion" "$work/extra_stage.log"; then
  echo "PASS extra_stage: bank_latency exits 1 with $(grep -o "failed assertion.*step [0-9]*" "$work/extra_stage.log" | head -1)"
  echo "bank_latency self-test: PASS (1 case)"
  exit 0
fi
echo "FAIL extra_stage: bank_latency exit $status without a failed assertion, see $work/extra_stage.log"
echo "bank_latency self-test: FAIL (1 of 1 cases)"
exit 1
