source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/reports.tcl

read_db $::env(IN_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
estimate_parasitics -placement

# long nets
# The register bus runs some 200 um to lanes 0 and 2. Without repeaters along
# it, setup repair buffered only its ends and the routed slew at the lanes'
# pins reached 670 ps.
repair_design -max_wire_length 100

# hold
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 10 -setup_margin 5 -max_buffer_percent 30
detailed_placement
check_placement -verbose
global_connect

write_db $out/cts.odb

estimate_parasitics -placement
stage_reports cts
