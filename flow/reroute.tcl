# Whole detailed route after the ECO stage. The ECO's sessions route the
# repaired nets while every other net holds its wires as obstructions, and the
# router judges spacing against obstructions but not corner spacing or
# end-of-line keep-out: on the lane in r11 the sign-off's routing check found
# 66 such markers after the ECO, where the ECO's own router reported none. In a
# new session the router takes every net again from its guides and judges each
# pair of nets. Started from the ECO's wires it stopped on a pin without an
# access point (DRT-1231, a scan enable pin beside an ECO cell), so every signal
# wire is taken out first and only the guides stay.
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/reports.tcl

read_db $::env(IN_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

set cleared 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "reroute: wires of $cleared nets taken out"

detailed_route -output_drc $out/reroute_drc.rpt -drc_report_iter_step 10 -verbose 1

write_db $out/reroute.odb

extract_corners $out/reroute.spef
stage_reports reroute
puts "reroute: [route_markers $out/reroute_drc.rpt] DRC markers"
