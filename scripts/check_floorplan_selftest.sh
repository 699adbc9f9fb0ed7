#!/bin/bash
set -u

level=${LEVEL:-lane}
db=${DB:?DB must name a placed database}
root=$(cd "$(dirname "$0")/.." && pwd)
work=${WORK:-${CHECKS_DIR:-$root/build/checks}/floorplan_selftest/$level}
check=$root/scripts/check_floorplan.tcl
corrupt=$root/tests/cases/floorplan_corrupt.tcl
mkdir -p "$work"

# case and the item that it must make fail
cases=(
  "sram_orientation|orientation "
  "pin_edge|pin sides:"
  "clock_pin|clock pin:"
  "chain_break|flops on chains:"
  "chain_long|chain length:"
  "scan_enable|scan enable:"
  "routing_layer|signal layers:"
  "keep_out|keep-out "
  "utilization|utilization:"
)

failures=0
LEVEL=$level DB=$db openroad -no_init -exit "$check" > "$work/clean.log" 2>&1
echo "clean database: $(tail -1 "$work/clean.log")"

for entry in "${cases[@]}"; do
  name=${entry%%|*}
  item=${entry#*|}
  if ! grep -q "^PASS $item" "$work/clean.log"; then
    echo "FAIL $name: item '$item' does not pass on the clean database, so its failure cannot be shown"
    failures=$((failures + 1))
    continue
  fi
  if ! CASE=$name IN_DB=$db OUT_DB=$work/$name.odb openroad -no_init -exit "$corrupt" > "$work/$name.corrupt.log" 2>&1; then
    echo "FAIL $name: corruption did not run, see $work/$name.corrupt.log"
    failures=$((failures + 1))
    continue
  fi
  LEVEL=$level DB=$work/$name.odb openroad -no_init -exit "$check" > "$work/$name.log" 2>&1
  status=$?
  if [ $status -eq 1 ] && grep -q "^FAIL $item" "$work/$name.log"; then
    echo "PASS $name: check exits 1 with $(grep -m1 "^FAIL $item" "$work/$name.log")"
  else
    echo "FAIL $name: check exit $status, no FAIL line for '$item', see $work/$name.log"
    failures=$((failures + 1))
  fi
  rm -f "$work/$name.odb"
done

if [ $failures -ne 0 ]; then
  echo "check_floorplan self-test $level: FAIL ($failures of ${#cases[@]} cases)"
  exit 1
fi
echo "check_floorplan self-test $level: PASS (${#cases[@]} cases)"
