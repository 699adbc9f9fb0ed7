#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build}
work=${WORK:-${CHECKS_DIR:-$build/checks}/handoff_figures_selftest}
script=$root/scripts/handoff_figures.py
copy=$work/build

rm -rf "$work"
mkdir -p "$copy"

# copy of the files that the figures are read from
mapfile -t inputs < <(python3 "$script" --list-inputs)
for file in "${inputs[@]}"; do
  if [ ! -f "$build/$file" ]; then
    echo "handoff_figures self-test: FAIL ($build/$file is missing, make signoff writes it)"
    exit 1
  fi
  mkdir -p "$copy/$(dirname "$file")"
  cp "$build/$file" "$copy/$file"
done

failures=0
cases=0

# A bad copy must be refused with the file's name and leave no output.
refused() {
  local name=$1 file=$2
  cases=$((cases + 1))
  python3 "$script" --build "$copy" --run selftest --out "$work/$name.rst" > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -qF "$copy/$file" "$work/$name.log" && [ ! -e "$work/$name.rst" ]; then
    echo "PASS $name: exit $status, $(cat "$work/$name.log")"
  else
    echo "FAIL $name: exit $status, no refusal naming $file without output, see $work/$name.log"
    failures=$((failures + 1))
  fi
}

# complete copy
cases=$((cases + 1))
if python3 "$script" --build "$copy" --run selftest --out "$work/complete.rst" > "$work/complete.log" 2>&1; then
  echo "PASS complete: $(cat "$work/complete.log")"
else
  echo "FAIL complete: refused, $(cat "$work/complete.log")"
  failures=$((failures + 1))
fi

# each file left out in turn
for file in "${inputs[@]}"; do
  mv "$copy/$file" "$copy/$file.aside"
  refused "missing_$(echo "${file%.*}" | tr / _)" "$file"
  mv "$copy/$file.aside" "$copy/$file"
done

# figures that do not parse
unreadable() {
  local name=$1 file=$2 expression=$3
  cp "$copy/$file" "$work/$name.original"
  sed -i -E "$expression" "$copy/$file"
  if cmp -s "$copy/$file" "$work/$name.original"; then
    cases=$((cases + 1))
    echo "FAIL $name: the edit changed nothing in $file"
    failures=$((failures + 1))
  else
    refused "$name" "$file"
  fi
  mv "$work/$name.original" "$copy/$file"
}
unreadable vt_share_cells checks/vt_share.log "s/^(PASS|FAIL) bert_hub: SLVT ([0-9.]+)% of [0-9]+/\1 bert_hub: SLVT \2% of many/"
unreadable flat_setup_wns checks/flat_timing/func_SS.log "s/^setup WNS +-?[0-9.]+ ps/setup WNS      nan ps/"
unreadable view_compare_row checks/view_compare/compare.txt "s/^(PHY ports to lanes +SS +)[0-9.]+/\1n.a./"
unreadable view_compare_optimism checks/view_compare/compare.txt "s/^the views read at most [0-9.]+/the views read at most 1.0/"
unreadable breakdown_line checks/idle_power/idle/breakdown.txt "1s/ mW$/ W/"

if [ $failures -ne 0 ]; then
  echo "handoff_figures self-test: FAIL ($failures of $cases cases)"
  exit 1
fi
echo "handoff_figures self-test: PASS ($cases cases)"
