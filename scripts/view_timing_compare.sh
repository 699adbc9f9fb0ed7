#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build}
work=${WORK:-${CHECKS_DIR:-$build/checks}/view_compare}
corners="SS FF"
lane_dir=${LANE_DIR:-$build/lane}
hub_dir=${HUB_DIR:-$build/hub}
top_dir=${TOP_DIR:-$build/top}

fail() {
  echo "FAIL view_compare: $1"
  echo "view_compare: FAIL"
  exit 1
}

rm -rf "$work"
mkdir -p "$work"

# inputs of the view run
for corner in $corners; do
  for file in "$lane_dir/views/bert_lane_$corner.lib" "$hub_dir/views/bert_hub_$corner.lib" \
      "$top_dir/final.v" "$top_dir/views/bert_top_$corner.spef"; do
    [ -s "$file" ] || fail "no $file"
  done
done

# view run, then flat run, one session at a time
for corner in $corners; do
  echo "view_compare: timing views at $corner"
  CORNER=$corner OUT_DIR=$work/views_$corner \
    LIB_LANE=$lane_dir/views/bert_lane_$corner.lib LIB_HUB=$hub_dir/views/bert_hub_$corner.lib \
    NETLIST_TOP=$top_dir/final.v SPEF_TOP=$top_dir/views/bert_top_$corner.spef \
    timeout 1800 sta -no_init -exit "$root/scripts/view_timing.tcl" > "$work/views_$corner.log" 2>&1
  status=$?
  grep -E "^(Error|FAIL |view_timing )" "$work/views_$corner.log" | sed 's/^/view_compare: /'
  [ $status -eq 0 ] || fail "the view run at $corner ended with exit $status, see $work/views_$corner.log"
done

# The flat run's own verdict is the flat-timing check's; here only its table counts.
for corner in $corners; do
  echo "view_compare: flat timing at $corner"
  LANE_DIR=$lane_dir HUB_DIR=$hub_dir TOP_DIR=$top_dir SESSIONS=func:$corner WORK=$work/flat_$corner \
    bash "$root/scripts/flat_timing.sh" > "$work/flat_$corner.log" 2>&1
  tail -1 "$work/flat_$corner.log" | sed 's/^/view_compare: /'
  [ -s "$work/flat_$corner/func_$corner/interfaces.txt" ] || fail "the flat run at $corner wrote no interface table, see $work/flat_$corner.log"
done

# table
# A difference is the views' slack less the flat slack, so a positive one is
# slack that the views promise and the flat netlist does not have.
for corner in $corners; do
  flat=$work/flat_$corner/func_$corner/interfaces.txt
  grep "^FAIL " "$flat" && fail "the flat interface table at $corner is incomplete, see $flat"
done
for corner in $corners; do
  awk -F '\t' -v corner=$corner '
    NR == FNR { setup[$1] = $2; hold[$1] = $5; next }
    !($1 in setup) { print "missing\t" $1; next }
    { print corner "\t" $1 "\t" setup[$1] "\t" $2 "\t" hold[$1] "\t" $5 }
  ' "$work/flat_$corner/func_$corner/interfaces.txt" "$work/views_$corner/interfaces.txt"
done > "$work/slacks.txt"
grep "^missing" "$work/slacks.txt" && fail "an interface of the view run is not in the flat run"
[ "$(grep -c . "$work/slacks.txt")" -gt 0 ] || fail "no interface was compared"

awk -F '\t' '
  BEGIN {
    format = "%-40s %-6s %11s %11s %9s %11s %11s %9s\n"
    printf "slack in ps, diff is the views less flat\n\n"
    printf format, "interface", "corner", "setup flat", "setup views", "diff", "hold flat", "hold views", "diff"
  }
  {
    printf format, $2, $1, $3, $4, sprintf("%+.1f", $4 - $3), $5, $6, sprintf("%+.1f", $6 - $5)
    for (i = 3; i <= 6; i += 2) {
      if ($i < 0 && $(i + 1) >= 0) {
        hidden = hidden (hidden == "" ? "" : ", ") sprintf("%s, %s at %s (flat %s ps, views %s ps)", $2, i == 3 ? "setup" : "hold", $1, $i, $(i + 1))
      }
      if (!(i in most) || $(i + 1) - $i > most[i]) {
        most[i] = $(i + 1) - $i
      }
    }
  }
  END {
    printf "\nthe views read at most %.1f ps more setup slack and %.1f ps more hold slack than flat timing\n", most[3], most[5]
    if (hidden != "") {
      print "misses that the views hide: " hidden
    }
  }
' "$work/slacks.txt" > "$work/compare.txt"
cat "$work/compare.txt"

# The views are trusted only where they fail what flat timing fails.
if grep -q "^misses that the views hide" "$work/compare.txt"; then
  echo "view_compare: FAIL (the views pass a check that flat timing misses, table in $work/compare.txt)"
  exit 1
fi
echo "view_compare: PASS ($(wc -l < "$work/slacks.txt") interface rows, table in $work/compare.txt)"
