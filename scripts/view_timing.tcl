set root [file normalize [file join [file dirname [info script]] ..]]
set platform /opt/orfs/flow/platforms/asap7
set corner $::env(CORNER)
set out $::env(OUT_DIR)
file mkdir $out

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

suppress_msg 1212

source $root/scripts/timing_procedures.tcl
read_corner_libraries $platform $corner $out

# partitions as their timing views, the top as its final netlist
read_liberty $::env(LIB_LANE)
read_liberty $::env(LIB_HUB)
read_verilog $::env(NETLIST_TOP)
link_design bert_top

set partitions {u_lane0 bert_lane u_lane1 bert_lane u_lane2 bert_lane u_lane3 bert_lane u_hub bert_hub}
dict for {instance module} $partitions {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || [get_property $cell ref_name] ne $module || [get_property $cell liberty_cell] eq "NULL"} {
    fail "netlist: $instance is not a $module from its timing view"
  }
}

read_spef $::env(SPEF_TOP)
foreach problem [unannotated_drivers] {
  fail $problem
}

set ::clock_tree_built 1
read_sdc $root/constraints/bert_top.func.sdc
set_propagated_clock [all_clocks]

foreach problem [write_interface_slacks $out/interfaces.txt] {
  fail $problem
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {slew cap fanout} -digits 1 > $out/setup.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {slew cap fanout} -digits 1 > $out/hold.txt

set verdict [expr {[llength $failures] ? "FAIL ([llength $failures] items)" : "PASS"}]
puts "view_timing $corner: $verdict"
exit [expr {[llength $failures] ? 1 : 0}]
