#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build}
work=${WORK:-${CHECKS_DIR:-$build/checks}/idle_power_selftest}
check=$root/scripts/idle_power.sh

rm -rf "$work"
mkdir -p "$work"

ratio() {
  sed -n 's/^idle_power: idle .* ratio \([0-9.]*\)%.*/\1/p' "$1"
}

WORK=$work/clean "$check" > "$work/clean.log" 2>&1
clean_ratio=$(ratio "$work/clean.log")
echo "clean activity: $(tail -1 "$work/clean.log"), ratio ${clean_ratio:-none}%"
if [ -z "$clean_ratio" ]; then
  echo "idle_power self-test: FAIL (the clean run gives no ratio, see $work/clean.log)"
  exit 1
fi

# the idle activity with every clock gate open
if ! awk -f "$root/tests/cases/idle_power_open_gates.awk" "$work/clean/idle.vcd" > "$work/open_gates.vcd" 2> "$work/open_gates.corrupt.log"; then
  echo "idle_power self-test: FAIL (no corrupted activity, see $work/open_gates.corrupt.log)"
  exit 1
fi
IDLE_VCD=$work/open_gates.vcd WORKLOAD_VCD=$work/clean/workload.vcd WORK=$work/open_gates "$check" > "$work/open_gates.log" 2>&1
status=$?
bad_ratio=$(ratio "$work/open_gates.log")
if [ $status -eq 1 ] && tail -1 "$work/open_gates.log" | grep -q "^idle_power: FAIL" \
    && awk -v bad="${bad_ratio:-0}" -v clean="$clean_ratio" 'BEGIN { exit !(bad > clean && bad > 15) }'; then
  echo "PASS open_gates: check exits 1 with ratio $bad_ratio% against the clean $clean_ratio% ($(cat "$work/open_gates.corrupt.log"))"
  echo "idle_power self-test: PASS (1 case)"
else
  echo "FAIL open_gates: check exit $status, ratio ${bad_ratio:-none}% against the clean $clean_ratio%, see $work/open_gates.log"
  echo "idle_power self-test: FAIL (1 of 1 cases)"
  exit 1
fi
