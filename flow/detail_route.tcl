source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/reports.tcl

read_db $::env(IN_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

detailed_route -output_drc $out/route_drc.rpt \
  -drc_report_iter_step 10 -verbose 1

# ASAP7 has no antenna rules, so this stands as a check only.
check_antennas -report_file $out/route_antennas.txt

write_db $out/route.odb

extract_corners $out/route.spef
stage_reports route
puts "route: [route_markers $out/route_drc.rpt] DRC markers"
