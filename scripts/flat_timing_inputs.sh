# Sets NETLIST_LANE, NETLIST_HUB, NETLIST_TOP, SPEF_<LEVEL>_SS, SPEF_<LEVEL>_FF
# and PARASITICS for the levels in LANE_DIR, HUB_DIR and TOP_DIR.
# A level gives its final netlist and one SPEF per corner. Until it has them,
# its clock-tree or placed database gives a netlist and a placement estimate.
resolve_levels() {
  local build=$1 views=$2 level design variable dir_variable dir spef corner db name
  PARASITICS=extracted
  for level in lane hub top; do
    design=bert_$level
    variable=$(echo "$level" | tr a-z A-Z)
    dir_variable=${variable}_DIR
    dir=${!dir_variable:-$build/$level}
    if [ -f "$dir/final.v" ]; then
      export NETLIST_$variable="$dir/final.v"
      for corner in SS FF; do
        spef=$dir/views/${design}_$corner.spef
        [ -f "$spef" ] || { echo "$level has a final netlist but no $spef"; return 1; }
        export SPEF_${variable}_$corner="$spef"
      done
      echo "$level from $dir/final.v and views/${design}_{SS,FF}.spef"
      continue
    fi
    db=""
    for name in cts.odb place.odb; do
      if [ -z "$db" ] && [ -f "$dir/$name" ]; then
        db=$dir/$name
      fi
    done
    [ -n "$db" ] || { echo "$level has neither final.v nor a placed database in $dir"; return 1; }
    PARASITICS="placement estimate"
    echo "$level from $db, wires estimated from the placement"
    IN_DB=$db OUT_DIR=$views/$level openroad -no_init -exit "$(dirname "${BASH_SOURCE[0]}")/flat_timing_views.tcl" \
      > "$views/$level.log" 2>&1 || { echo "no views written from $db, see $views/$level.log"; return 1; }
    export NETLIST_$variable="$views/$level/$design.v"
    export SPEF_${variable}_SS="$views/$level/$design.spef" SPEF_${variable}_FF="$views/$level/$design.spef"
  done
  export PARASITICS
}
