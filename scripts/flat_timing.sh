#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build}
work=${WORK:-${CHECKS_DIR:-$build/checks}/flat_timing}
sessions=${SESSIONS:-func:SS func:FF shift:SS shift:FF}
export EXTRA_SDC=${EXTRA_SDC:-}

fail() {
  echo "FAIL flat_timing: $1"
  echo "flat_timing: FAIL"
  exit 1
}

rm -rf "$work"
mkdir -p "$work"

# inputs of each level
source "$root/scripts/flat_timing_inputs.sh"
mkdir -p "$work/views"
resolve_levels "$build" "$work/views" > "$work/inputs.log" 2>&1
status=$?
sed 's/^/flat_timing: /' "$work/inputs.log"
[ $status -eq 0 ] || fail "$(tail -1 "$work/inputs.log")"
parasitics=$PARASITICS
env | grep -E "^(NETLIST|SPEF)_" | sort > "$work/inputs.txt"

# one session for each mode and corner
pids=()
for session in $sessions; do
  mode=${session%:*}
  corner=${session#*:}
  (
    for level in LANE HUB TOP; do
      spef_variable=SPEF_${level}_$corner
      export SPEF_$level="${!spef_variable}"
    done
    MODE=$mode CORNER=$corner OUT_DIR=$work/${mode}_$corner \
      timeout 3600 sta -no_init -exit "$root/scripts/flat_timing.tcl" > "$work/${mode}_$corner.log" 2>&1
    echo $? > "$work/${mode}_$corner.status"
  ) &
  pids+=($!)
done
wait "${pids[@]}"

failures=0
for session in $sessions; do
  mode=${session%:*}
  corner=${session#*:}
  log=$work/${mode}_$corner.log
  status=$(cat "$work/${mode}_$corner.status" 2>/dev/null || echo none)
  verdict=$(grep -E "^flat_timing $mode $corner: " "$log" | tail -1)
  if [ -f "$work/${mode}_$corner/summary.txt" ]; then
    cat "$work/${mode}_$corner/summary.txt"
  fi
  grep -E "^FAIL " "$log"
  if [ "$status" != 0 ] || [ "$verdict" != "flat_timing $mode $corner: PASS" ]; then
    echo "FAIL $mode $corner: exit $status, ${verdict:-no verdict}, see $log"
    failures=$((failures + 1))
  fi
  echo
done

if [ $failures -ne 0 ]; then
  echo "flat_timing: FAIL ($failures of $(echo $sessions | wc -w) sessions, parasitics: $parasitics)"
  exit 1
fi
echo "flat_timing: PASS ($(echo $sessions | wc -w) sessions, parasitics: $parasitics)"
