source $::env(FLOW_DIR)/setup.tcl

read_verilog $::env(NETLIST)
link_design $design
read_constraints

source $::env(FLOW_DIR)/outline.tcl
source $::env(FLOW_DIR)/pins.tcl

# outline, macros and pins
set macro_halo 1.08
source $::env(FLOW_DIR)/floorplan_$level.tcl
check_pins_placed

# taps
# Rows are cut one halo away from every macro, which keeps the macro edges
# free for pin access and hold buffers.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# scan flops
source $::env(FLOW_DIR)/scan_swap.tcl

write_db $out/floorplan.odb

# reports
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set area [cell_area]
set macro_area 0.0
set report [open $out/floorplan.txt w]
puts $report [format "die         %8.3f x %8.3f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [master_size [[$inst getMaster] getName]] macro_width macro_height
  set macro_area [expr {$macro_area + $macro_width * $macro_height}]
  set box [$inst getBBox]
  puts $report [format "macro       %-16s %-5s %8.3f %8.3f  %s" [[$inst getMaster] getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getName]]
}
puts $report [format "core area   %10.1f um2" $core_area]
puts $report [format "cell area   %10.1f um2" $area]
puts $report [format "macro area  %10.1f um2" $macro_area]
puts $report [format "utilization %10.1f %%" [expr {100 * ($area + $macro_area) / $core_area}]]
close $report
puts [exec cat $out/floorplan.txt]
