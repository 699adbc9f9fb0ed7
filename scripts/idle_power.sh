#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build}
work=${WORK:-${CHECKS_DIR:-$build/checks}/idle_power}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
window=${WINDOW:-2000}
limit_percent=15
idle_vcd=${IDLE_VCD:-}
workload_vcd=${WORKLOAD_VCD:-}

fail() {
  echo "FAIL idle_power: $1"
  echo "idle_power: FAIL"
  exit 1
}

rm -rf "$work"
mkdir -p "$work/views" "$work/sim"

# inputs of each level, as for flat timing
source "$root/scripts/flat_timing_inputs.sh"
resolve_levels "$build" "$work/views" > "$work/inputs.log" 2>&1
status=$?
sed 's/^/idle_power: /' "$work/inputs.log"
[ $status -eq 0 ] || fail "$(tail -1 "$work/inputs.log")"

# gate-level simulation of both runs
# The kit has Verilog models of its RVT cells only, and the other flavours
# share their functions, so the simulated copies of the netlists use RVT.
# Physical cells get empty modules.
if [ -z "$idle_vcd" ] || [ -z "$workload_vcd" ]; then
  for level in LANE HUB TOP; do
    netlist_variable=NETLIST_$level
    sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "${!netlist_variable}" > "$work/sim/$level.v"
  done
  grep -ohE "^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_R\b" "$work"/sim/{LANE,HUB,TOP}.v | sort -u \
    | awk '{ print "module " $1 " ();\nendmodule" }' > "$work/sim/physical_cells.v"
  models=$platform/verilog/stdcell
  verilator --binary --timing --trace --trace-underscore -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    -Wno-SPECIFYIGN --top-module idle_power_tb -Mdir "$work/sim/obj" -j 8 -O1 --output-split-cfuncs 1000 \
    --x-initial unique --x-assign unique \
    "$models/asap7sc7p5t_AO_RVT_TT_201020.v" "$models/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    "$models/asap7sc7p5t_OA_RVT_TT_201020.v" "$models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
    "$root/scripts/asap7_seq_cells.v" "$work/sim/physical_cells.v" \
    "$root/sim/fakeram_256x64.v" "$root/sim/fakeram_256x128.v" "$work"/sim/{LANE,HUB,TOP}.v \
    "$root/tb/bert_tb_pkg.sv" "$root/tb/bert_tb.sv" "$root/scripts/idle_power_tb.sv" \
    > "$work/sim/build.log" 2>&1 || fail "the gate-level bench does not build, see $work/sim/build.log"
  for test in idle workload; do
    timeout 3600 "$work/sim/obj/Vidle_power_tb" +test=$test +window=$window +activity="$work/$test.vcd" \
      > "$work/$test.sim.log" 2>&1 &
  done
  wait
  for test in idle workload; do
    grep -q "^WINDOW $test closes" "$work/$test.sim.log" || fail "the $test run ended before its window closed, see $work/$test.sim.log"
    grep "^WINDOW" "$work/$test.sim.log" | sed 's/^/idle_power: /'
  done
  idle_vcd=${idle_vcd:-$work/idle.vcd}
  workload_vcd=${workload_vcd:-$work/workload.vcd}
fi

# standard-cell power of each window at the typical corner
for test in idle workload; do
  activity_variable=${test}_vcd
  [ -f "${!activity_variable}" ] || fail "no activity file ${!activity_variable}"
  SPEF_LANE=$SPEF_LANE_SS SPEF_HUB=$SPEF_HUB_SS SPEF_TOP=$SPEF_TOP_SS OUT_DIR=$work/$test \
    ACTIVITY=${!activity_variable} SCOPE=idle_power_tb/bench/dut \
    timeout 3600 sta -no_init -exit "$root/scripts/idle_power.tcl" > "$work/$test.power.log" 2>&1 &
done
wait
for test in idle workload; do
  line=$(grep "^POWER " "$work/$test.power.log")
  [ -n "$line" ] || fail "no power figure for the $test run, see $work/$test.power.log"
  echo "idle_power: $test ${line#POWER }"
  declare ${test}_mw=$(echo "$line" | awk '{ print $3 }')
  declare ${test}_annotated=$(echo "$line" | sed -n 's/.*(\([0-9.]*\)%)$/\1/p')
done

# Both runs must annotate most pins, or the power rests on propagated guesses.
for test in idle workload; do
  annotated_variable=${test}_annotated
  awk -v value="${!annotated_variable}" 'BEGIN { exit !(value >= 95) }' \
    || fail "the $test activity annotates ${!annotated_variable}% of the pins, under 95%"
done

ratio=$(awk -v idle="$idle_mw" -v load="$workload_mw" 'BEGIN { if (load > 0) printf "%.2f", 100 * idle / load; else print "none" }')
echo "idle_power: idle $idle_mw mW, full load $workload_mw mW, ratio $ratio%, limit $limit_percent% (parasitics: $PARASITICS)"
if [ "$ratio" = none ] || ! awk -v ratio="$ratio" -v limit="$limit_percent" 'BEGIN { exit !(ratio <= limit) }'; then
  echo "idle_power: FAIL"
  exit 1
fi
echo "idle_power: PASS"
