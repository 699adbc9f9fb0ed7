source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/reports.tcl

read_db $::env(IN_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
foreach corner $corners {
  read_spef -corner $corner $::env(IN_SPEF)
}

# violations left on the routed database
set violations {}
dict for {corner slacks} [slack_summary] {
  lassign $slacks setup tns hold
  if {$setup < 0.0} {
    lappend violations "setup at $corner"
  }
  if {$hold < 0.0} {
    lappend violations "hold at $corner"
  }
}
# The fanout count crashes the timer here, and the constraints set no fanout
# limit, so slew and capacitance stand for the electrical checks.
foreach check {slew capacitance} {
  set count [sta::max_${check}_violation_count]
  if {$count > 0} {
    lappend violations "$count $check"
  }
}

# pass-through
# Nothing to mend leaves the routed database and its parasitics as they are.
if {![llength $violations]} {
  puts "eco: nothing violated, the routed database passes unchanged"
  file copy -force $::env(IN_DB) $out/eco.odb
  file copy -force $::env(IN_SPEF) $out/eco.spef
  stage_reports eco
  exit
}
puts "eco: repairing [join $violations {, }]"

# Every net's pins with their cells' masters and places, so that the nets
# that the repair touched can be found.
proc pin_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set before [pin_signatures $block]

# repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 10 -setup_margin 5 -max_buffer_percent 10

# Hold repair leaves a few endpoints in each round. Each gets a delay cell in
# front of its pin while its setup slack allows.
for {set round 1} {$round <= 3} {incr round} {
  set mended 0
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    set pin [$path pin]
    set setup [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
    if {$setup < 40.0 || [$pin is_top_level_port]} {
      continue
    }
    insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -load_pins $pin -buffer_name hold_delay_${round}_$mended \
      -net_name hold_delayed_${round}_$mended
    incr mended
  }
  puts "eco: round $round put delay cells in front of $mended hold endpoints"
  if {!$mended} {
    break
  }
  estimate_parasitics -placement
}
detailed_placement
check_placement -verbose

# Nets whose pins changed lose their wires and are routed again.
set touched 0
set after [pin_signatures $block]
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "eco: $touched nets rerouted"
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
detailed_route -output_drc $out/eco_drc.rpt -verbose 1
global_connect

write_db $out/eco.odb

extract_corners $out/eco.spef
stage_reports eco
puts "eco: [route_markers $out/eco_drc.rpt] DRC markers"
