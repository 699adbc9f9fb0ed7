source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/reports.tcl

read_db $::env(IN_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints

# routing layers
# M1 carries the cells' pins only, and M8 and M9 the power mesh of the top.
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

global_route -congestion_iterations 100 -congestion_report_file $out/global_route_congestion.rpt -verbose

# repair on global routes
estimate_parasitics -global_routing
stage_reports global_route_before_repair
# Detailed routes load some drivers more than their global routes: in r10 the
# hub ended with 16 pins over the 320 ps slew limit and the top with 11. The
# repair here keeps a fifth of the limit in hand.
repair_design -slew_margin 20

# The top keeps the repeaters of its long nets, which setup repair would take
# out and leave far over the slew limit.
set keep_repeaters [expr {$level eq "top" ? "-skip_buffer_removal" : ""}]
repair_timing -setup -setup_margin 10 {*}$keep_repeaters
# The top lost 25 ps of hold at the fast corner between its global and
# detailed routes in r10, on the bridge's paths from the partitions; the
# partitions lost under 4 ps.
set hold_margin [expr {$level eq "top" ? 30 : 10}]
repair_timing -hold -hold_margin $hold_margin -setup_margin 5 -max_buffer_percent 30

# The repairs moved and added cells, so their nets are routed again.
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/global_route_congestion_final.rpt

global_connect

write_db $out/global_route.odb

estimate_parasitics -global_routing
stage_reports global_route
