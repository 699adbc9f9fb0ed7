# ECO stage, later sessions: the repair of eco.tcl left DRC markers, mostly
# end-of-line keep-out or corner spacing between a rerouted net and a held
# wire that could not give way. This session takes the repaired database,
# frees the nets at the markers with the held nets beside them and their
# neighbours, and routes them again while every other net holds its wires.
# A session that still leaves markers hands on to one more through the file
# eco_next_round; after the third the repair is dropped and the routed
# database (IN_DB, IN_SPEF) passes unchanged.
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/eco_routing.tcl

set file [open $out/eco_next_round r]
set round [string trim [read $file]]
close $file
file delete $out/eco_next_round
set previous [expr {$round - 1}]
set last_round 3
read_db $out/eco_round_$previous.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# nets at the markers, and wires within 0.3 um of them
set rerouted [free_nets $block [nets_at_markers $block $out/eco_drc_round_$previous.rpt 300] {}]
set at_markers [dict size $rerouted]
lassign [free_with_neighbours $block $rerouted] rerouted neighbours
puts "eco: round $round: $at_markers nets at the markers and $neighbours neighbours rerouted"

set held [hold_wires $block $rerouted]
puts "eco: round $round: [dict size $rerouted] nets routed, [dict size $held] nets hold their wires"
set report $out/eco_drc_round_$round.rpt
detailed_route -output_drc $report -droute_end_iter 6 -verbose 1
release_wires $block $held
set markers [route_markers $report]

if {$markers == 0} {
  global_connect
  write_db $out/eco.odb
  extract_corners $out/eco.spef
  stage_reports eco
  puts "eco: round $round: 0 DRC markers"
  exit
}

if {$round < $last_round} {
  puts "eco: round $round leaves $markers DRC markers, which the next session routes again"
  write_db $out/eco_round_$round.odb
  set next [open $out/eco_next_round w]
  puts $next [expr {$round + 1}]
  close $next
  exit
}

# A repair that still leaves DRC markers is dropped, and the routed database
# passes unchanged with its timing misses.
set message "eco: round $round leaves $markers DRC markers, so the repair is dropped and the routed database passes unchanged with its timing misses"
puts $message
# make prints this file after the stage, and make signoff at its end.
set dropped [open $out/eco_dropped w]
puts $dropped $message
close $dropped
file copy -force $report $out/eco_dropped_drc.rpt
file copy -force $::env(IN_DB) $out/eco.odb
file copy -force $::env(IN_SPEF) $out/eco.spef
file delete -force $out/eco_timing.txt
