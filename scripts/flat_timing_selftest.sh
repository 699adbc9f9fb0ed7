#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build}
work=${WORK:-${CHECKS_DIR:-$build/checks}/flat_timing_selftest}
check=$root/scripts/flat_timing.sh
export SESSIONS=func:SS

rm -rf "$work"
mkdir -p "$work"

# setup TNS, or the worst setup slack through the input pins of lane 0, in ps
tns() {
  sed -n 's/^setup  *WNS .* TNS *\(-\{0,1\}[0-9.]*\) ps$/\1/p' "$1/func_SS/summary.txt"
}
lane0_input() {
  awk '$1 == "u_lane0" && $2 == "input" { print $3 }' "$1/func_SS/summary.txt"
}

WORK=$work/clean "$check" > "$work/clean.log" 2>&1
echo "clean inputs: $(tail -1 "$work/clean.log")"
clean_tns=$(tns "$work/clean")
clean_lane0=$(lane0_input "$work/clean")
if [ -z "$clean_tns" ] || [ -z "$clean_lane0" ]; then
  echo "flat_timing self-test: FAIL (the clean run gives no setup TNS, see $work/clean.log)"
  exit 1
fi

# the clean views, with the top's SPEF lengthened on one partition path
source_spef=$(sed -n 's/^SPEF_TOP_SS=//p' "$work/clean/inputs.txt")
for level in lane hub top; do
  variable=$(echo "$level" | tr a-z A-Z)
  mkdir -p "$work/lengthened/$level/views"
  ln -s "$(sed -n "s/^NETLIST_$variable=//p" "$work/clean/inputs.txt")" "$work/lengthened/$level/final.v"
  for corner in SS FF; do
    ln -s "$(sed -n "s/^SPEF_${variable}_$corner=//p" "$work/clean/inputs.txt")" "$work/lengthened/$level/views/bert_${level}_$corner.spef"
  done
done
rm "$work/lengthened/top/views/bert_top_SS.spef"
python3 "$root/tests/cases/flat_timing_lengthen.py" "$source_spef" "$work/lengthened/top/views/bert_top_SS.spef" \
  || { echo "flat_timing self-test: FAIL (no lengthened SPEF)"; exit 1; }

# case, its inputs, the item that it must make fail and the figure that it must worsen
cases=(
  "short_period|EXTRA_SDC=$root/tests/cases/flat_timing_short_period.sdc|setup:|tns"
  "lengthened_path|LANE_DIR=$work/lengthened/lane HUB_DIR=$work/lengthened/hub TOP_DIR=$work/lengthened/top|setup:|lane0_input"
  "unconstrained|EXTRA_SDC=$root/tests/cases/flat_timing_unconstrained.sdc|unconstrained:|"
)
for entry in "${cases[@]}"; do
  IFS='|' read -r name settings item figure <<< "$entry"
  env $settings WORK=$work/$name "$check" > "$work/$name.log" 2>&1 &
done
wait

failures=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name settings item figure <<< "$entry"
  line=$(grep -m1 "^FAIL $item" "$work/$name.log")
  if [ -z "$line" ] || ! tail -1 "$work/$name.log" | grep -q "^flat_timing: FAIL"; then
    echo "FAIL $name: no FAIL line for '$item', see $work/$name.log"
    failures=$((failures + 1))
    continue
  fi
  if [ -n "$figure" ]; then
    bad=$($figure "$work/$name")
    clean=$($figure "$work/clean")
    if ! awk -v bad="$bad" -v clean="$clean" 'BEGIN { exit !(bad != "" && bad < clean) }'; then
      echo "FAIL $name: $figure ${bad:-none} ps is no worse than the clean $clean ps"
      failures=$((failures + 1))
      continue
    fi
    line="$line ($figure $bad ps, clean $clean ps)"
  fi
  echo "PASS $name: $line"
done

if [ $failures -ne 0 ]; then
  echo "flat_timing self-test: FAIL ($failures of ${#cases[@]} cases)"
  exit 1
fi
echo "flat_timing self-test: PASS (${#cases[@]} cases)"
