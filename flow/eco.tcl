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
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# global routes
# Routes loaded from the guides of a routed database miss some pins, and the
# resizer stops on them with RSZ-0074, so the placement is routed globally
# afresh. The wires in the database stay as they are.
remove_fillers
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -congestion_iterations 100 -congestion_report_file $out/eco_congestion.rpt

# The extracted parasitics stay on every net. Only the nets that the repair
# changes are estimated again, from their new global routes.
est::set_parasitics_src global_routing
global_route -start_incremental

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

set upsized {}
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
if {[lsearch -glob $violations "setup at *"] >= 0} {
  repair_timing -setup -setup_margin 5 -max_buffer_percent 2
}
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 10 -setup_margin 5 -max_buffer_percent 10

# Hold repair leaves a few endpoints in each round. Each gets a delay cell in
# front of its pin while its setup slack allows. The endpoints are taken by
# name first, because the next path search frees the paths that the last one
# returned, and reading them after it crashed the timer. The delay cell adds
# about 72 ps at the slow corner, so the setup slack must cover that.
for {set round 1} {$round <= 4} {incr round} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    lappend pins [$path pin]
  }
  set endpoints {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    set setup [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
    if {$setup >= 90.0} {
      lappend endpoints [get_full_name $pin]
    } else {
      puts [format "eco: no delay cell at %s, its setup slack is %.1f ps" [get_full_name $pin] $setup]
    }
  }
  set mended 0
  foreach name $endpoints {
    if {[catch {insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -load_pins [get_pins $name] \
           -buffer_name hold_delay_${round}_$mended -net_name hold_delayed_${round}_$mended} message]} {
      puts "eco: no delay cell at $name: $message"
      continue
    }
    incr mended
  }
  puts "eco: round $round put delay cells in front of $mended hold endpoints"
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
global_route -end_incremental -congestion_report_file $out/eco_congestion_final.rpt

# detailed routing
# On a routed database the router can stop with DRT-1231 on a pin of a net
# that was not touched. That net loses its wires too and the router runs
# again. Each of the first three iterations takes about as long as a full
# route, and the routing stage gained nothing after its fourth, so the round
# stops after the sixth.
for {set attempt 1} {$attempt <= 4} {incr attempt} {
  if {![catch {tee -variable route_log [list detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 6 -verbose 1]} message]} {
    break
  }
  if {![regexp {Pin (\S+) does not have access point} $route_log -> pin_name] || $attempt == 4} {
    error $message
  }
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error $message
  }
  set net [$iterm getNet]
  puts "eco: [$net getName] loses its wires after DRT-1231 at $pin_name"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect

write_db $out/eco.odb

extract_corners $out/eco.spef
stage_reports eco
puts "eco: [route_markers $out/eco_drc.rpt] DRC markers"
