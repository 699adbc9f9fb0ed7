#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${WORK:-${CHECKS_DIR:-$root/build/checks}/bank_latency}
patch_file=${PATCH:-}
tasks=${TASKS:-cover prove}

fail() {
  echo "FAIL bank_latency: $1"
  echo "bank_latency: FAIL"
  exit 2
}

rm -rf "$work"
mkdir -p "$work"

# sources, patched in a copy when a case asks for it
cp -r "$root/rtl" "$work/rtl"
if [ -n "$patch_file" ]; then
  patch -s -p1 -d "$work" < "$patch_file" || fail "patch $patch_file does not apply"
  echo "bank_latency: rtl patched with $patch_file"
fi
sources=$(ls "$work"/rtl/common/*.sv "$work"/rtl/lane/*.sv "$work"/rtl/hub/hub_capture.sv)

# The hub's own latency assertions are removed: they look back across the
# start of reset, which a proof from an unknown state does not allow, and
# they are left to simulation.

# The clock gates are proved as register enables, at one solver step per
# cycle. formalff -declockgate moves each register behind an ICGx1 to core_clk
# and gives it the gate's latch input (ENA or SE) as its enable, because the
# latch hands on the enable as it stands at the rising edge, which is what a
# register enable samples. opt_expr -mux_undef removes the undefined branch
# that the latch process leaves in each enable, and no latch may be left over.
# Kept as latches, the gates need clk2fflogic, which doubles the registers and
# the steps per cycle, and abc pdr then took 13 minutes or ran past its limit.
cat > "$work/bank_latency.sby" <<SBY
[tasks]
cover
prove

[options]
cover: mode cover
cover: depth 30
prove: mode prove

[engines]
cover: smtbmc z3
prove: abc pdr

[script]
read_slang --top bank_latency $(for file in $sources; do basename "$file"; done | tr '\n' ' ') asap7_seq_cells.v bank_latency.sv
prep -top bank_latency
chformal -remove c:u_capture.*
formalff -declockgate
opt_expr -mux_undef
opt_clean
select -assert-none t:\$dlatch

[files]
$(echo "$sources" | tr ' ' '\n')
$root/scripts/asap7_seq_cells.v
$root/scripts/bank_latency.sv
SBY

failures=0
for task in $tasks; do
  timeout 3600 sby -f "$work/bank_latency.sby" "$task" > "$work/$task.log" 2>&1
  status=$?
  summary=$(grep -E "summary: (engine_0|  failed|counterexample)|Reached cover|Unreached cover" "$work/$task.log" | sed 's/^SBY [0-9:]* \[[^]]*\] //' | tr '\n' ';')
  elapsed=$(grep -o "Elapsed clock time.*(\([0-9]*\))" "$work/$task.log" | grep -o "([0-9]*)" | tr -d '()')
  if [ $status -eq 0 ] && grep -q "DONE (PASS" "$work/$task.log"; then
    echo "PASS $task: ${elapsed:-?} s, $summary"
  else
    echo "FAIL $task: sby exit $status after ${elapsed:-?} s, $summary see $work/$task.log"
    failures=$((failures + 1))
  fi
done

if [ $failures -ne 0 ]; then
  echo "bank_latency: FAIL ($failures of $(echo $tasks | wc -w) tasks)"
  exit 1
fi
echo "bank_latency: PASS (proof that read data for a request registered at E0 is in the hub input register at E4, every bank)"
