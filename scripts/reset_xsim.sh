#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${WORK:-${CHECKS_DIR:-$root/build/checks}/reset_xsim}
core_reset_cycles=${CORE_RESET_CYCLES:-24}
axi_reset_cycles=${AXI_RESET_CYCLES:-16}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
patch_file=${PATCH:-}

fail() {
  echo "FAIL reset_xsim: $1"
  echo "reset_xsim: FAIL"
  exit 2
}

rm -rf "$work"
mkdir -p "$work"

# sources, patched in a copy when a case asks for it
cp -r "$root/rtl" "$work/rtl"
if [ -n "$patch_file" ]; then
  patch -s -p1 -d "$work" < "$patch_file" || fail "patch $patch_file does not apply"
  echo "reset_xsim: rtl patched with $patch_file"
fi
sources=$(ls "$work"/rtl/common/*.sv "$work"/rtl/lane/*.sv "$work"/rtl/hub/*.sv "$work"/rtl/top/*.sv)

# Icarus cannot elaborate every construct of the RTL, so Yosys elaborates it
# first; the processes stay as processes and no undefined value is resolved.
lib=$platform/lib/NLDM
yosys -q -l "$work/elaborate.log" -p "
  read_liberty -lib $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
  read_liberty -lib $lib/fakeram_256x64.lib
  read_liberty -lib $lib/fakeram_256x128.lib
  read_slang --top bert_top --ignore-assertions $(echo $sources)
  hierarchy -check -top bert_top
  proc
  opt_clean
  write_verilog -noattr $work/bert_top_rtl.v" > /dev/null 2>&1 || fail "elaboration failed, see $work/elaborate.log"

iverilog -g2012 -o "$work/reset_xsim.vvp" -s reset_xsim_tb \
  "$root/scripts/reset_xsim_tb.sv" \
  "$work/bert_top_rtl.v" \
  "$root/sim/fakeram_256x64.v" \
  "$root/sim/fakeram_256x128.v" \
  "$root/scripts/asap7_seq_cells.v" > "$work/compile.log" 2>&1 || fail "iverilog failed, see $work/compile.log"

timeout 600 vvp -n "$work/reset_xsim.vvp" \
  +core_reset_cycles=$core_reset_cycles +axi_reset_cycles=$axi_reset_cycles > "$work/sim.log" 2>&1
status=$?
grep -E "^(PASS|FAIL|reset_xsim)" "$work/sim.log"
[ $status -eq 0 ] || fail "vvp exit $status, see $work/sim.log"
tail -n 5 "$work/sim.log" | grep -q "^reset_xsim: PASS" && exit 0
tail -n 5 "$work/sim.log" | grep -q "^reset_xsim: FAIL" && exit 1
fail "no verdict in $work/sim.log"
