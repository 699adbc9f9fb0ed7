source $::env(FLOW_DIR)/setup.tcl

read_db $::env(IN_DB)
set block [ord::get_db_block]
read_constraints

set top_layer [expr {$level eq "top" ? "M7" : "M6"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
estimate_parasitics -placement

# The test inputs are held by case analysis, under which the port buffers and
# repair_design leave their nets alone. Electrical repair lifts it, and the
# constraints are read again for timing repair.
proc repair_electrical {args} {
  foreach port [get_ports -quiet {scan_en test_mode}] {
    unset_case_analysis $port
  }
  foreach command $args {
    $command
  }
  read_constraints
}

# electrical and timing repair
# The top keeps the repeaters of its long nets, which setup repair would take
# out and leave far over the slew limit.
set keep_repeaters [expr {$level eq "top" ? "-skip_buffer_removal" : ""}]
repair_electrical buffer_ports repair_design
repair_timing -setup -setup_margin 10 {*}$keep_repeaters

# legal placement
# Legalizing moves cells near macros and crowded pin rows, so slews and timing
# are repaired once more on the legal placement.
detailed_placement
estimate_parasitics -placement
repair_electrical repair_design
repair_timing -setup -setup_margin 10 {*}$keep_repeaters
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $out/place.odb
write_def $out/place.def

# reports at the slow corner
estimate_parasitics -placement
set report $out/place_timing.txt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {slew cap fanout input_pins} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
tee -quiet -file $out/place_area.txt {report_design_area}
puts [exec head -4 $report]
puts [exec cat $out/place_area.txt]

# cells and threshold mix after repair
set cells 0
set by_vt {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    incr cells
    dict incr by_vt $vt
  }
}
set report [open $out/place_cells.txt w]
puts $report [format "%-8s %8d" cells $cells]
dict for {vt number} $by_vt {
  puts $report [format "%-8s %8d %6.1f%%" ${vt}VT $number [expr {100.0 * $number / $cells}]]
}
close $report
puts [exec cat $out/place_cells.txt]
if {[dict get $by_vt SL] > $::env(SLVT_LIMIT) * $cells} {
  error "[dict get $by_vt SL] SLVT cells of $cells are over the limit of [expr {100 * $::env(SLVT_LIMIT)}]%"
}
