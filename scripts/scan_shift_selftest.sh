#!/bin/bash
set -u

level=${LEVEL:-lane}
db=${DB:?DB must name a placed database}
root=$(cd "$(dirname "$0")/.." && pwd)
work=${WORK:-${CHECKS_DIR:-$root/build/checks}/scan_shift_selftest/$level}
corrupt=$root/tests/cases/floorplan_corrupt.tcl
mkdir -p "$work"

# case and the item that it must make fail
cases=(
  "chain_break|chain 3:"
  "chain_long|chain 0:"
  "scan_enable|chain 2:"
)

failures=0
LEVEL=$level DB=$db WORK=$work/clean "$root/scripts/scan_shift_sim.sh" > "$work/clean.log" 2>&1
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
  LEVEL=$level DB=$work/$name.odb WORK=$work/$name "$root/scripts/scan_shift_sim.sh" > "$work/$name.log" 2>&1
  status=$?
  if [ $status -eq 1 ] && grep -q "^FAIL $item" "$work/$name.log"; then
    echo "PASS $name: scan_shift exits 1 with $(grep -m1 "^FAIL $item" "$work/$name.log")"
  else
    echo "FAIL $name: scan_shift exit $status, no FAIL line for '$item', see $work/$name.log"
    failures=$((failures + 1))
  fi
  rm -f "$work/$name.odb"
done

if [ $failures -ne 0 ]; then
  echo "scan_shift self-test $level: FAIL ($failures of ${#cases[@]} cases)"
  exit 1
fi
echo "scan_shift self-test $level: PASS (${#cases[@]} cases)"
