yosys -import

set design $::env(DESIGN)
set out $::env(OUT_DIR)
source $::env(FLOW_DIR)/platform.tcl

# libraries
set cell_libs [cell_libraries SS]
set liberty_args [concat {*}[lmap lib $cell_libs {list -liberty $lib}]]
set flop_lib $platform/lib/NLDM/asap7sc7p5t_SEQ_${flop_vt}_SS_nldm_220123.lib
foreach lib [lsort -unique [concat $cell_libs $icg_lib]] {
  read_liberty -lib $lib
}
foreach macro $::env(SRAMS) {
  read_liberty -lib $platform/lib/NLDM/$macro.lib
}
set dont_use [concat {*}[lmap pattern $::env(DONT_USE) {list -dont_use $pattern}]]

# read
set slang_args [list --top $design --ignore-assertions]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Partitions are hardened without parameters, so the resolved values that the
# reader leaves on their instances are dropped.
foreach module $::env(BLACKBOXES) {
  set dump [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

# generic synthesis
synth -top $design -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# leaf clock gating
# Synchronous resets are folded into the enable first, so a gated register
# still resets while its enable is low.
dfflegalize -cell {$_SDFFCE_PP?P_} 01 -cell {$_DFFE_PP_} 01 -cell {$_DFF_P_} 01 -cell {$_DFF_PN?_} 01
dfflegalize -cell {$_DFFE_PP_} 01 -cell {$_DFF_P_} 01 -cell {$_DFF_PN?_} 01
opt_merge
opt_clean
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(GATE_MIN_FLOPS)
opt -purge

# register names
splitnets
opt_clean
yosys rename -wire -suffix _reg {t:$_*DFF*}

# flops
dfflibmap -liberty $flop_lib {*}$dont_use
opt

# logic mapping
# Adders reach ABC as plain gates, with no full-adder cells extracted, and the
# script maps for delay before recovering area.
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_$flop_suffix"
puts $file "set_load 3.9"
close $file
setundef -zero
abc -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c" \
  -D $::env(CLOCK_PERIOD) -constr $constraints {*}$liberty_args {*}$dont_use
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_$flop_suffix H -locell TIELOx1_ASAP7_75t_$flop_suffix L
insbuf -buf BUFx2_ASAP7_75t_$flop_suffix A Y
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

# cell counts and threshold mix
tee -q -o $out/synth_stat.txt stat -liberty $flop_lib {*}$liberty_args

proc count {args} {
  regexp {(\d+) objects} [tee -q -s result.string select -count {*}$args] -> number
  return $number
}

set cells [count t:*_ASAP7_75t_*]
set report [open $out/synth_cells.txt w]
puts $report [format "%-16s %8d" cells $cells]
foreach vt $vt_list {
  set number [count t:*_ASAP7_75t_[string map {SLVT SL LVT L RVT R} $vt]]
  puts $report [format "%-16s %8d %6.1f%%" $vt $number [expr {100.0 * $number / $cells}]]
  if {$vt eq "SLVT"} {
    set slvt $number
  }
}
puts $report [format "%-16s %8d" flops [count t:DFF*_ASAP7_75t_* t:SDF*_ASAP7_75t_* %u]]
puts $report [format "%-16s %8d" clock_gates [count t:ICG*_ASAP7_75t_*]]
foreach macro [concat $::env(SRAMS) $::env(BLACKBOXES)] {
  puts $report [format "%-16s %8d" $macro [count t:$macro]]
}
close $report
puts [exec cat $out/synth_cells.txt]

if {[info exists slvt] && $slvt > $::env(SLVT_LIMIT) * $cells} {
  error "$slvt SLVT cells of $cells are over the limit of [expr {100 * $::env(SLVT_LIMIT)}]%"
}
