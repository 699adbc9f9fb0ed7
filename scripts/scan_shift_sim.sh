#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
level=${LEVEL:?LEVEL must be lane, hub or top}
db=${DB:?DB must name a placed or final database}
work=${WORK:-${CHECKS_DIR:-$root/build/checks}/scan_shift/$level}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
partition_dbs=${PARTITION_DBS:-}
top=$(case $level in lane) echo bert_lane ;; hub) echo bert_hub ;; top) echo bert_top ;; esac)

fail() {
  echo "FAIL scan_shift: $1"
  echo "scan_shift ${top:-$level}: FAIL"
  exit 2
}

[ -n "$top" ] || fail "unknown level $level"
rm -rf "$work"
mkdir -p "$work"

# netlists from the databases, the partitions' too at the top
netlists=()
for source in $db $partition_dbs; do
  [ -f "$source" ] || fail "no database $source"
  netlist=$work/$(basename "$(dirname "$source")")_$(basename "$source" .odb).v
  openroad -no_init -exit -log "$work/write_verilog.log" <(echo "
    read_db $source
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
  ") > /dev/null 2>&1 || fail "write_verilog failed on $source"
  netlists+=("$netlist")
done

# The kit ships Verilog models of its RVT cells only; the other flavours
# have the same functions, so the netlists are mapped onto the RVT models.
sed -i -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' "${netlists[@]}"

python3 "$root/scripts/scan_shift_bench.py" prepare --top "$top" --out "$work" --netlists "${netlists[@]}" \
  || fail "bench preparation failed"

models=$platform/verilog/stdcell
if iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
  "$work/scan_shift_tb.sv" "${netlists[@]}" \
  "$models/asap7sc7p5t_AO_RVT_TT_201020.v" \
  "$models/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$models/asap7sc7p5t_OA_RVT_TT_201020.v" \
  "$models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  "$root/scripts/asap7_seq_cells.v" \
  "$root/sim/fakeram_256x64.v" \
  "$root/sim/fakeram_256x128.v" > "$work/compile.log" 2>&1; then
  timeout 1800 vvp -n "$work/scan_shift.vvp" > "$work/sim.log" 2>&1
  echo "EXIT $?" >> "$work/sim.log"
else
  echo "COMPILE $(grep -c error "$work/compile.log") errors, first: $(grep -m1 error "$work/compile.log")" > "$work/sim.log"
fi

# verdict, kept for the hand-off figures
python3 "$root/scripts/scan_shift_bench.py" judge --top "$top" --out "$work" --log "$work/sim.log" | tee "$work/judge.log"
exit "${PIPESTATUS[0]}"
