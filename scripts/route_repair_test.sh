#!/bin/bash
# Route repair test: the setup repair that the top's balance stage makes on its
# routed database (flow/route_repair.tcl) runs on a small routed case without a
# stop, and the same repair with every move (tests/cases/route_repair_buffering.tcl)
# is seen to stop, so that the test can fail.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
export FLOW_DIR=${FLOW_DIR:-flow}
export PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
export VT_LIST=${VT_LIST:-LVT RVT SLVT}
export FLOP_VT=${FLOP_VT:-LVT}
export DONT_USE=${DONT_USE:-*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}
export WORK=${WORK:-$root/build/checks/route_repair}
export CASE_RTL=$root/tests/cases/route_repair_case.v
export CASE_SDC=$root/tests/cases/route_repair_case.sdc
mkdir -p "$WORK"

for tool in yosys openroad; do
  command -v $tool > /dev/null || { echo "route repair: FAIL, $tool is missing"; exit 1; }
done

yosys -q -l "$WORK/synth.log" -c scripts/route_repair_synth.tcl > /dev/null 2>&1 \
  || { echo "route repair: FAIL, synthesis of the case stopped (see $WORK/synth.log)"; exit 1; }
STEP=route openroad -no_init -exit scripts/route_repair_case.tcl > "$WORK/route.log" 2>&1
if [ $? -ne 0 ] || [ ! -s "$WORK/routed.odb" ]; then
  echo "route repair: FAIL, the case was not routed (see $WORK/route.log)"
  exit 1
fi

# repair NAME SCRIPT: the repair session with SCRIPT's repair; prints and
# leaves in $verdict the session's verdict line
repair() {
  STEP=repair REPAIR_SCRIPT=$2 openroad -no_init -exit scripts/route_repair_case.tcl > "$WORK/$1.log" 2>&1
  verdict=$(grep "^route repair: " "$WORK/$1.log" | tail -1)
  echo "$1: ${verdict:-no verdict (see $WORK/$1.log)}"
}

status=0
repair flow_repair "$FLOW_DIR/route_repair.tcl"
case $verdict in
  "route repair: PASS"*) ;;
  *) status=1 ;;
esac
repair bad_input_buffering tests/cases/route_repair_buffering.tcl
case $verdict in
  "route repair: FAIL the setup repair stopped"*) ;;
  *) echo "route repair: FAIL, the repair with buffering did not stop, so this case does not show the stop"; status=1 ;;
esac

[ $status -eq 0 ] && echo "route repair test: PASS" || echo "route repair test: FAIL"
exit $status
