source $::env(FLOW_DIR)/setup.tcl

read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_constraints

# routing layers
set top_layer [expr {$level eq "top" ? "M7" : "M6"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# Target density a little above the cells' share of the area left free by
# macros and their halos, so the placer spreads the logic over every row.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  foreach blockage [$block getBlockages] {
    set keep_out [$blockage getBBox]
    set overlap_x [expr {min([$box xMax], [$keep_out xMax]) - max([$box xMin], [$keep_out xMin])}]
    set overlap_y [expr {min([$box yMax], [$keep_out yMax]) - max([$box yMin], [$keep_out yMin])}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      set row_area [expr {$row_area - double($overlap_x) * $overlap_y / $dbu / $dbu}]
    }
  }
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set density [expr {min(0.90, $cell_area / $row_area + 0.10)}]
puts [format "global place: cells %.1f um2 on rows of %.1f um2, density %.2f" $cell_area $row_area $density]

# The placer's trial repairs are dropped, so the scan enable tree below and
# repair in the next stage start from the synthesized netlist.
global_placement -timing_driven -routability_driven -density $density -keep_resize_below_overflow 0

# scan chains
source $::env(FLOW_DIR)/scan_stitch.tcl

write_db $out/global_place.odb

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
