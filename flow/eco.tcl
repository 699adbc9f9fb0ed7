source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/eco_routing.tcl
source $::env(FLOW_DIR)/route_repair.tcl

file delete -force $out/eco_next_round $out/eco_dropped
read_db $::env(IN_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
foreach corner $corners {
  read_spef -corner $corner $::env(IN_SPEF)
}

# slew margin
# The whole reroute after the ECO moves the repaired nets and their
# neighbours: in r19 sign-off read two of the hub's pins at 320.1 and 320.8 ps
# against the 320 ps limit, which the ECO had read under it. So the ECO finds
# and repairs slew against a limit 3% under the one that the timer applies
# (the libraries' in a partition, the constraints' at the top), and gives the
# timer its own limit back before the hold repair and the reports.
set slew_limit [sta::max_slew_check_limit]
if {!([string is double -strict $slew_limit] && $slew_limit > 50.0 && $slew_limit < 1000.0)} {
  error "eco: the timer gives no slew limit in ps ($slew_limit)"
}
set_max_transition [expr {0.97 * $slew_limit}] [current_design]
puts [format "eco: slew repaired against %.1f ps, 3%% under the limit of %.1f ps" [expr {0.97 * $slew_limit}] $slew_limit]

# insertion delay on the routed database
# The tree stage adds delay stages at the clock pin until its estimate puts the
# port registers within 10 ps of the common target, but the lane's routed
# clock came out 11 ps earlier than that estimate in r11 (338 ps against 349)
# and flat timing read 327 ps. With the extracted clock, a partition whose
# port registers sit more than 5 ps before the target gets more delay stages
# of the same kind beside its clock pin until they reach it.
set violations {}
if {$level ne "top"} {
  set target $::env(CLOCK_INSERTION)
  set box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {min(max([$box xCenter], [$core xMin]), [$core xMax]) / double($dbu)}] \
    [expr {min(max([$box yCenter], [$core yMin]), [$core yMax]) / double($dbu)}]]
  set port_mean [lindex [dict get [clock_insertion] core_clk SS] 3]
  if {$target - $port_mean > 5.0} {
    lappend violations "insertion delay short of $target ps"
  }
}

# violations left on the routed database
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

# partition outputs near the slew limit
# A partition's output drives its whole top-level wire from inside the
# partition, and the top's reroute after the ECO moves those wires. In r15 the
# ECO read 304.7 ps at the first repeater of u_lane2's scan_out[6], under the
# limit of the constraints (320 ps), buffered only its neighbour scan_out[5]
# (339.1 ps), and the rerouted top read 347.1 ps there. So an output whose
# loads read more than 85% of the limit gets the same buffer beside its pin as
# one over the limit. Only partitions count, not SRAMs. The limit is the
# top's constraints' design-wide transition limit.
if {$level eq "top"} {
  set pin_slew_margin [expr {0.85 * [constraint_figure {set_max_transition} "transition limit"]}]
}
proc partition_outputs_near_limit {block limit} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match fakeram* [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      set net [get_nets -quiet -of_objects $driver]
      if {$net eq ""} {
        continue
      }
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      set worst 0.0
      foreach load $loads {
        set worst [expr {max($worst, [get_property $load slew_max])}]
      }
      if {$worst > $limit} {
        lappend found [list $inst $iterm $loads $worst]
      }
    }
  }
  return $found
}
if {$level eq "top"} {
  set near_limit [partition_outputs_near_limit $block $pin_slew_margin]
  if {[llength $near_limit]} {
    lappend violations "[llength $near_limit] partition outputs over [format %.0f $pin_slew_margin] ps"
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
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# global routes
# The guides of the routed database stay, and the extracted parasitics stay on
# every net. Only the nets that the repair changes are estimated again, from
# placement, and routed globally again.
remove_fillers
est::set_parasitics_src placement
global_route -start_incremental

# delay stages at the clock pin, ahead of the repair
if {[lsearch -glob $violations "insertion delay*"] >= 0} {
  set stages 0
  while {$port_mean < $target && $stages < 4} {
    incr stages
    set loads {}
    foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [sta::find_pin [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      }
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $loads -location $location \
      -buffer_name core_clk_eco_delay_$stages -net_name core_clk_eco_delayed_$stages
    set port_mean [lindex [dict get [clock_insertion] core_clk SS] 3]
  }
  puts [format "eco: core_clk port registers at %.1f ps after %d more delay stages, target %.1f ps" \
    $port_mean $stages $target]
  # The port budgets count from the mean arrival, which has moved.
  read_constraints
  set_max_transition [expr {0.97 * $slew_limit}] [current_design]
  dict for {corner slacks} [slack_summary] {
    if {[lindex $slacks 0] < 0.0 && "setup at $corner" ni $violations} {
      lappend violations "setup at $corner"
    }
  }
}

# repair
# The resizer's repair_design stops with RSZ-0074 on local nets here, so a
# net over its slew or load limit gets its driver one size up instead.
proc stronger_master {master} {
  if {![regexp {^(\w+?)x([0-9]+)(f?)_ASAP7_75t_(\w+)$} [$master getName] -> function strength flavour vt]} {
    return ""
  }
  set best ""
  foreach library [[ord::get_db] getLibs] {
    foreach candidate [$library getMasters] {
      if {![regexp "^${function}x\[0-9\]+f?_ASAP7_75t_${vt}\$" [$candidate getName]]} {
        continue
      }
      if {[$candidate getWidth] <= [$master getWidth]} {
        continue
      }
      set barred 0
      foreach pattern $::env(DONT_USE) {
        if {[string match $pattern [$candidate getName]]} {
          set barred 1
        }
      }
      if {$barred} {
        continue
      }
      if {$best eq "" || [$candidate getWidth] < [$best getWidth]} {
        set best $candidate
      }
    }
  }
  return $best
}

proc limit_violators {check} {
  tee -quiet -variable report [list report_check_types -max_$check -violators]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# place beside a partition pin, just outside the partition's nearest edge
proc pin_outside {inst iterm gap} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set pin [$iterm getBBox]
  set x [expr {double([$pin xCenter]) / $dbu}]
  set y [expr {double([$pin yCenter]) / $dbu}]
  set edges [list \
    [expr {$x - double([$box xMin]) / $dbu}] [list [expr {double([$box xMin]) / $dbu - $gap}] $y] \
    [expr {double([$box xMax]) / $dbu - $x}] [list [expr {double([$box xMax]) / $dbu + $gap}] $y] \
    [expr {$y - double([$box yMin]) / $dbu}] [list $x [expr {double([$box yMin]) / $dbu - $gap}]] \
    [expr {double([$box yMax]) / $dbu - $y}] [list $x [expr {double([$box yMax]) / $dbu + $gap}]]]
  set best ""
  foreach {distance location} $edges {
    if {$best eq "" || $distance < $best} {
      set best $distance
      set place $location
    }
  }
  return $place
}

set upsized {}
set upsized_count 0
proc buffer_beside_pin {inst iterm loads driver reason} {
  lassign [pin_outside $inst $iterm 2.0] x y
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $loads -location [list $x $y] \
    -buffer_name pin_buffer_$::upsized_count -net_name pin_buffered_$::upsized_count
  puts [format "eco: BUFx12f at %.2f %.2f um for %s %s" $x $y $driver $reason]
  lappend ::upsized $driver
  incr ::upsized_count
}
foreach check {slew capacitance} {
  foreach pin_name [limit_violators $check] {
    set net [get_nets -quiet -of_objects [sta::find_pin $pin_name]]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell_name [get_full_name [get_cells -of_objects $driver]]
      set inst [$block findInst [string map {"[" "\\[" "]" "\\]"} $cell_name]]
      if {$inst eq "NULL" || [lsearch -exact $upsized $cell_name] >= 0} {
        continue
      }
      # A partition's output drives the whole top-level wire from inside the
      # partition, so a buffer outside its pin takes the wire over.
      if {[[$inst getMaster] isBlock]} {
        if {[lsearch -exact $upsized [get_full_name $driver]] >= 0} {
          continue
        }
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set port [string range [get_full_name $driver] [string length $cell_name]+1 end]
        set iterm [$inst findITerm $port]
        if {![llength $loads] || $iterm eq "NULL"} {
          puts "eco: no buffer for [get_full_name $driver], over its $check limit"
          continue
        }
        buffer_beside_pin $inst $iterm $loads [get_full_name $driver] "at $pin_name"
        continue
      }
      set master [stronger_master [$inst getMaster]]
      if {$master eq ""} {
        puts "eco: no stronger cell for $cell_name ([[$inst getMaster] getName]), over its $check limit"
        continue
      }
      puts "eco: $cell_name from [[$inst getMaster] getName] to [$master getName] for $check at $pin_name"
      $inst swapMaster $master
      lappend upsized $cell_name
    }
  }
}
if {$level eq "top"} {
  foreach item $near_limit {
    lassign $item inst iterm loads worst
    set driver [$inst getName]/[[$iterm getMTerm] getName]
    if {[lsearch -exact $upsized $driver] >= 0} {
      continue
    }
    buffer_beside_pin $inst $iterm $loads $driver [format "at %.1f ps, within the slew margin" $worst]
  }
}
set_max_transition $slew_limit [current_design]
# The setup repair runs on the routed database and so sizes and swaps cells
# and pins only (flow/route_repair.tcl): a buffering move there builds its
# tree from the global routes restored from the guides, and a route that
# misses a pin stops the whole repair (RSZ-0074, GRT-0703). A repair that
# stops all the same is dropped alone: it is printed and named in
# eco_dropped, which make signoff prints at its end, and the hold repair, the
# whole reroute and the final stage's SLVT swaps follow, so sign-off reads the
# setup that is left.
if {[lsearch -glob $violations "setup at *"] >= 0} {
  if {[catch {repair_setup_on_routes 5} reason]} {
    set message "eco: the setup repair stopped with '$reason' and is dropped, so its endpoints are not repaired"
    puts $message
    set dropped [open $out/eco_dropped a]
    puts $dropped $message
    close $dropped
  }
}
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 10 -setup_margin 5 -max_buffer_percent 10

# Hold repair leaves a few endpoints in each round. Each gets a delay cell in
# front of its pin while its setup slack allows, and those within 5 ps of a
# miss as well, since flat timing reads hold inside a block a few ps worse.
# The endpoints are taken by name first, because the next path search frees
# the paths that the last one returned, and reading them after it crashed the
# timer. HB2xp67 in RVT adds about 72 ps at SS and 30 at FF, so it needs 90
# ps of setup slack. Below that, BUFx2 in SLVT adds about 16 ps at SS and 9 at
# FF on a short net, where HB1xp67 in SLVT adds 27 and 10 (lane, r12 sign-off
# reports): on the lane's PHY registers, whose clock arrives up to 45 ps after
# the mean at FF, only the buffer's ratio fits the hold need into the 17 to
# 23 ps of setup slack that their input budget leaves.
#
# Those delays hold for a sharp edge at the endpoint. Behind a long wire the
# cell's own delay grows with the slew at its input: on r19's routed hub a
# BUFx2 in SLVT at u_deskew.word_time[9]_reg/D, whose input slew is 73.6 ps at
# SS, took 30.7 ps of setup slack (33.0 to 2.3 ps, read on the routed
# database with the buffer inserted), and the ECO's BUFx2 delay cells on the
# timebase inputs left them at -5.9 ps (sign-off -6.7 ps). So every ps of slew
# over 20 ps asks for half a ps more setup slack.
proc delay_cell {setup slew} {
  set extra [expr {max(0.0, $slew - 20.0) / 2.0}]
  if {$setup >= 90.0 + $extra} {
    return HB2xp67_ASAP7_75t_R
  }
  if {$setup >= 20.0 + $extra} {
    return BUFx2_ASAP7_75t_SL
  }
  return ""
}

# A hold buffer that the earlier repairs took in RVT or LVT costs about twice
# its FF delay at SS. On an endpoint with too little setup slack for another
# cell, such buffers on its worst setup path become SLVT of the same size,
# which gives back setup slack for a delay cell in the next round.
proc swap_hold_buffers {pin} {
  set swapped 0
  set path [lindex [find_timing_paths -path_delay max -to $pin] 0]
  set cells {}
  foreach point [get_property $path points] {
    lappend cells [get_full_name [get_cells -of_objects [get_property $point pin]]]
  }
  foreach name [lsort -unique $cells] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(HB[0-9]xp67_ASAP7_75t_)(R|L)$} $master -> stem vt]} {
      continue
    }
    set faster [[ord::get_db] findMaster ${stem}SL]
    if {$faster eq "NULL"} {
      continue
    }
    $inst swapMaster $faster
    incr swapped
  }
  return $swapped
}

# Paths from the partition's input ports keep 25 ps: their budgets count
# from a register near the mean arrival, which sign-off chooses on its own
# extraction, and the whole reroute moves the repaired nets off their
# placement estimates. On the r12 hub the ECO left every input path at 15 ps
# or more on its estimate, the flow's worst hold after the reroute was +7.7
# ps, and sign-off read the bank read data paths at -1.4 ps.
for {set round 1} {$round <= 6} {incr round} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max 25 -group_path_count 1000 -endpoint_path_count 1] {
    set margin [expr {[[get_property $path startpoint] is_top_level_port] ? 25.0 : 5.0}]
    if {[get_property $path slack] < $margin} {
      lappend pins [$path pin]
    }
  }
  set endpoints {}
  set tight {}
  set mended 0
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    set setup [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
    set cell [delay_cell $setup [get_property $pin slew_max]]
    if {$cell ne ""} {
      lappend endpoints [get_full_name $pin] $cell
    } else {
      lappend tight [get_full_name $pin] $setup
    }
  }
  foreach {name setup} $tight {
    set swapped [swap_hold_buffers [get_pins $name]]
    puts [format "eco: no delay cell at %s, its setup slack is %.1f ps; %d hold buffers on its path made SLVT" $name $setup $swapped]
    incr mended $swapped
  }
  foreach {name cell} $endpoints {
    if {[catch {insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
           -buffer_name hold_delay_${round}_$mended -net_name hold_delayed_${round}_$mended} message]} {
      puts "eco: no delay cell at $name: $message"
      continue
    }
    incr mended
  }
  puts "eco: round $round put $mended delay cells or SLVT hold buffers on hold endpoints"
  if {!$mended} {
    break
  }
}

# legalize new and resized cells
# Every cell that the repair left alone is locked, so that only the new and
# resized cells move and the routed nets around them keep their pins.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] \
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires and are routed again.
set touched 0
set rerouted {}
set after [pin_signatures $block]
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict set rerouted $name 1
  incr touched
}
global_route -end_incremental -congestion_report_file $out/eco_congestion_final.rpt

# A repair that found nothing it could change (a partition pin over the slew
# limit has no stronger driver here) leaves the routed database as it is.
if {!$touched} {
  puts "eco: the repair changed no net, the routed database passes unchanged with [join $violations {, }]"
  file copy -force $::env(IN_DB) $out/eco.odb
  file copy -force $::env(IN_SPEF) $out/eco.spef
  stage_reports eco
  exit
}

# A level whose ECO is followed by a whole detailed route (the reroute stage,
# where make sets ECO_REROUTE) keeps the repair with the global routes of its
# changed nets: that route takes every net again from its guides and judges
# each pair of nets, which a held-wire route here cannot, and the held-wire
# route of the hub's repair grew past 37 GB and was killed.
if {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE)} {
  puts "eco: $touched repaired nets, routed by the whole reroute that follows"
  global_connect
  write_db $out/eco.odb
  stage_reports eco
  exit
}

lassign [free_with_neighbours $block $rerouted] rerouted neighbours
puts "eco: $touched repaired nets and $neighbours neighbours rerouted"

# detailed routing
# The router runs once: a second run in the same session starts from its own
# state of the first, and on the hub its markers then grew from 57 to 1,699.
# Its stubborn iterations took 7 minutes each on the hub and left the same
# markers, so it stops after the sixth.
set held [hold_wires $block $rerouted]
puts "eco: [dict size $rerouted] nets routed, [dict size $held] nets hold their wires"
detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 6 -verbose 1
release_wires $block $held
set markers [route_markers $out/eco_drc.rpt]

# A repair that leaves DRC markers goes on in the next session of the stage
# (eco_markers.tcl, which make runs while the file eco_next_round names a
# round), which routes the nets at the markers again together with the held
# nets beside them. A second detailed route in this session would start from
# the router's state of the first.
if {$markers > 0} {
  puts "eco: the repair leaves $markers DRC markers, which the next session routes again"
  write_db $out/eco_round_1.odb
  file copy -force $out/eco_drc.rpt $out/eco_drc_round_1.rpt
  set next [open $out/eco_next_round w]
  puts $next 2
  close $next
  exit
}
global_connect

write_db $out/eco.odb

extract_corners $out/eco.spef
stage_reports eco
puts "eco: 0 DRC markers"
