#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${WORK:-${CHECKS_DIR:-$root/build/checks}/bank_latency_selftest}
mkdir -p "$work"

# Each case must break the proof. extra_stage registers the lane's read data a
# cycle late. short_read_gate closes the hub's read gate before the hub input
# register loads, and request_gate clocks the lane bank only while a request
# arrives, so both show that the gates still act in the proof.
cases="extra_stage short_read_gate request_gate"
failures=0
for name in $cases; do
  TASKS=prove PATCH=$root/tests/cases/bank_latency_$name.patch WORK=$work/$name \
    "$root/scripts/bank_latency.sh" > "$work/$name.log" 2>&1
  status=$?
  if [ $status -eq 1 ] && grep -q "^FAIL prove:.*failed assertion" "$work/$name.log"; then
    echo "PASS $name: bank_latency exits 1 with $(grep -o "failed assertion.*step [0-9]*" "$work/$name.log" | head -1)"
  else
    echo "FAIL $name: bank_latency exit $status without a failed assertion, see $work/$name.log"
    failures=$((failures + 1))
  fi
done

count=$(echo $cases | wc -w)
if [ $failures -ne 0 ]; then
  echo "bank_latency self-test: FAIL ($failures of $count cases)"
  exit 1
fi
echo "bank_latency self-test: PASS ($count cases)"
