source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/reports.tcl

read_db $::env(IN_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# clock leaves
# The tree builder puts its branch buffers on the H-tree's points, and where
# a point falls on a partition they are legalized to the north margin: in r11
# the leaf of 14 east-strip registers sat 101 um from them and their clock
# slew reached 186 ps at TT. A leaf buffer that stands more than 15 um from
# the centre of its registers moves there, so the long wire is driven by the
# stronger buffer above it.
proc sinks_arrival {pins} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set total [expr {$total + 1e12 * [dict get [lindex $arrival 1] SS]}]
  }
  return [expr {$total / [llength $pins]}]
}

set dbu [$block getDbUnitsPerMicron]
set moved {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || ![string match clkbuf_* [$driver getName]] || ![llength $sinks]} {
    continue
  }
  set leaf 1
  set x 0
  set y 0
  foreach iterm $sinks {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(BUF|ICG|HB)} [$master getName]]} {
      set leaf 0
      break
    }
    set box [$iterm getBBox]
    incr x [$box xCenter]
    incr y [$box yCenter]
  }
  if {!$leaf} {
    continue
  }
  set x [expr {$x / [llength $sinks]}]
  set y [expr {$y / [llength $sinks]}]
  set box [$driver getBBox]
  set distance [expr {(abs($x - [$box xMin] - [$box getDX] / 2) + abs($y - [$box yMin] - [$box getDY] / 2)) / double($dbu)}]
  if {$distance > 15.0} {
    lappend moved [list $driver $distance $sinks $x $y]
  }
}
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set before {}
foreach leaf $moved {
  lassign $leaf driver distance sinks x y
  set pins [lmap iterm $sinks {sta::find_pin [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]}]
  dict set before [$driver getName] [sinks_arrival $pins]
  set box [$driver getBBox]
  $driver setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
  $driver setPlacementStatus PLACED
}
detailed_placement
estimate_parasitics -placement

# The short leaf wire brings its registers early, so delay buffers go in
# front of the moved leaf until they are back within 7 ps of their arrival.
foreach leaf $moved {
  lassign $leaf driver distance sinks x y
  set name [$driver getName]
  set pins [lmap iterm $sinks {sta::find_pin [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]}]
  set wanted [dict get $before $name]
  set stages 0
  while {[sinks_arrival $pins] < $wanted - 7.0 && $stages < 6} {
    incr stages
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [sta::find_pin [string map {\\ {}} $name]/A] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${name}_delay_$stages -net_name ${name}_delayed_$stages
    detailed_placement
    estimate_parasitics -placement
  }
  puts [format "top: %s moved %.1f um to the centre of its %d registers, %d delay stages, arrival %.1f ps against %.1f ps" \
    $name $distance [llength $sinks] $stages [sinks_arrival $pins] $wanted]
}

# partition pin access
# The top reaches every partition pin in its own layer from outside the
# partition, except one in r11: the router dropped onto the hub's
# readout_data[61] from M7, which the abstract leaves open over the M6 pins,
# and its via landed in the hub's M6 obstruction beside the pin (a short). M7
# is blocked over a 1 um band inside each edge along the spans of its M6 pins.
set m6 [[ord::get_db_tech] findLayer M6]
set m7 [[ord::get_db_tech] findLayer M7]
set depth [expr {1 * $dbu}]
set bands 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set outline [$inst getBBox]
  set spans {}
  foreach iterm [$inst getITerms] {
    set box [$iterm getBBox]
    set on_m6 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] eq $m6} {
          set on_m6 1
        }
      }
    }
    if {!$on_m6} {
      continue
    }
    if {[$box xMax] >= [$outline xMax]} {
      lappend spans [list east [$box yMin] [$box yMax]]
    } elseif {[$box xMin] <= [$outline xMin]} {
      lappend spans [list west [$box yMin] [$box yMax]]
    }
  }
  foreach side {east west} {
    set merged {}
    foreach span [lsort -integer -index 1 [lsearch -all -inline -index 0 $spans $side]] {
      lassign $span - low high
      if {[llength $merged] && $low - [lindex $merged end 1] < $depth} {
        lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
      } else {
        lappend merged [list $low $high]
      }
    }
    set x1 [expr {$side eq "east" ? [$outline xMax] - $depth : [$outline xMin]}]
    set x2 [expr {$side eq "east" ? [$outline xMax] : [$outline xMin] + $depth}]
    foreach span $merged {
      lassign $span low high
      odb::dbObstruction_create $block $m7 $x1 [expr {$low - 100}] $x2 [expr {$high + 100}]
      incr bands
    }
  }
}
puts "top: $bands M7 bands over partition pins"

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
