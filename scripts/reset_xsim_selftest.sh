#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${WORK:-${CHECKS_DIR:-$root/build/checks}/reset_xsim_selftest}
mkdir -p "$work"

# case, its settings, and the item that it must make fail
cases=(
  "short_reset|CORE_RESET_CYCLES=4 AXI_RESET_CYCLES=2|s_axil_bvalid:"
  "no_bvalid_reset|PATCH=$root/tests/cases/reset_xsim_no_bvalid_reset.patch|s_axil_bvalid:"
)

failures=0
WORK=$work/clean "$root/scripts/reset_xsim.sh" > "$work/clean.log" 2>&1
echo "clean run: $(tail -1 "$work/clean.log")"

for entry in "${cases[@]}"; do
  IFS='|' read -r name settings item <<< "$entry"
  if ! grep -q "^PASS $item" "$work/clean.log"; then
    echo "FAIL $name: item '$item' does not pass on the clean run, so its failure cannot be shown"
    failures=$((failures + 1))
    continue
  fi
  env $settings WORK=$work/$name "$root/scripts/reset_xsim.sh" > "$work/$name.log" 2>&1
  status=$?
  if [ $status -eq 1 ] && grep -q "^FAIL $item" "$work/$name.log"; then
    echo "PASS $name: reset_xsim exits 1 with $(grep -m1 "^FAIL $item" "$work/$name.log")"
  else
    echo "FAIL $name: reset_xsim exit $status, no FAIL line for '$item', see $work/$name.log"
    failures=$((failures + 1))
  fi
done

if [ $failures -ne 0 ]; then
  echo "reset_xsim self-test: FAIL ($failures of ${#cases[@]} cases)"
  exit 1
fi
echo "reset_xsim self-test: PASS (${#cases[@]} cases)"
