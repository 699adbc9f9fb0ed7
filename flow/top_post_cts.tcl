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

# A leaf's dummy loads, which the tree builder adds to even out its branches,
# are no registers and stay on the leaf's net wherever it goes.
proc dummy_load {iterm} {
  return [string match clkload* [[$iterm getInst] getName]]
}

proc centre {sinks} {
  set x 0
  set y 0
  foreach iterm $sinks {
    set box [$iterm getBBox]
    incr x [$box xCenter]
    incr y [$box yCenter]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# Registers of one leaf in groups along its longer extent, split where two
# neighbours stand more than 40 um apart.
proc leaf_groups {sinks dbu} {
  set xs [lmap iterm $sinks {[$iterm getBBox] xCenter}]
  set ys [lmap iterm $sinks {[$iterm getBBox] yCenter}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap iterm $sinks x $xs y $ys {list $iterm [lindex [list $x $y] $index]}]]
  set groups {}
  set group {}
  set last ""
  foreach item $sorted {
    lassign $item iterm position
    if {$last ne "" && $position - $last > 40 * $dbu} {
      lappend groups $group
      set group {}
    }
    lappend group $iterm
    set last $position
  }
  lappend groups $group
  return $groups
}

set moved {}
set splits {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal] && ![dummy_load $iterm]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || ![string match clkbuf_* [$driver getName]] || ![llength $sinks]} {
    continue
  }
  set leaf 1
  foreach iterm $sinks {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(BUF|ICG|HB)} [$master getName]]} {
      set leaf 0
      break
    }
  }
  if {!$leaf} {
    continue
  }
  set groups [leaf_groups $sinks $dbu]
  if {[llength $groups] > 1} {
    lappend splits [list $driver $groups]
    continue
  }
  lassign [centre $sinks] x y
  set box [$driver getBBox]
  set distance [expr {(abs($x - [$box xMin] - [$box getDX] / 2) + abs($y - [$box yMin] - [$box getDY] / 2)) / double($dbu)}]
  if {$distance > 15.0} {
    lappend moved [list $driver $distance $sinks $x $y]
  }
}
estimate_parasitics -placement
set_propagated_clock [all_clocks]
proc sink_pins {sinks} {
  return [lmap iterm $sinks {sta::find_pin [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]}]
}
set before {}
foreach leaf $moved {
  lassign $leaf driver distance sinks x y
  dict set before [$driver getName] [sinks_arrival [sink_pins $sinks]]
}

# split leaves
# In r12 and r13 the leaf clkbuf_1_1_0_core_clk_regs served 9 registers in
# groups at x = 124, 203 and 273 to 282 um along the top's north edge, and
# their clock slew reached 169 ps at TT. Each group after the first gets a
# copy of the leaf buffer, driven from the leaf's own input net, and each
# buffer then moves to its group's centre like any far leaf.
foreach split $splits {
  lassign $split driver groups
  set input [[$driver findITerm A] getNet]
  set count 0
  foreach group $groups {
    set arrival [sinks_arrival [sink_pins $group]]
    if {$count == 0} {
      set buffer $driver
    } else {
      set buffer [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split_$count]
      [$buffer findITerm A] connect $input
      set net [odb::dbNet_create $block [$driver getName]_split_net_$count]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
    }
    lassign [centre $group] x y
    if {$count > 0} {
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    dict set before [$buffer getName] $arrival
    lappend moved [list $buffer 0.0 $group $x $y]
    incr count
  }
  puts "top: leaf [$driver getName] split into [llength $groups] groups of [join [lmap group $groups {llength $group}] {, }] registers"
}

foreach leaf $moved {
  lassign $leaf driver distance sinks x y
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
  set pins [sink_pins $sinks]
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

# the top's registers against the partition clock pins
# The tree stage puts the top's port registers within 10 ps under 350 ps
# after the partition clock pins on placement estimates. Routing then brought
# the pins 17.5 ps later in r13 (163.2 ps estimated, 180.7 ps in flat timing,
# including the balance stage's raise to the latest pin) and the registers
# 3.3 ps earlier, so that flat timing read them 324.2 ps after the pins. The
# top's registers get more delay stages of the tree's kind beside the clock
# port until they stand 370 ps after the pins' estimate.
proc partition_pins_mean {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && ![string match fakeram* [[$inst getMaster] getName]]} {
      lappend pins [sta::find_pin [$inst getName]/core_clk]
    }
  }
  return [sinks_arrival $pins]
}
set clock_net [[$block findBTerm core_clk] getNet]
set stages 0
while {$stages < 4} {
  set pins_mean [partition_pins_mean]
  set port_mean [lindex [dict get [clock_insertion] core_clk SS] 3]
  if {$port_mean - $pins_mean >= 370.0 - 7.0} {
    break
  }
  incr stages
  set loads {}
  set location ""
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "partition_clock_driver"} {
      lappend loads [sta::find_pin [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      lassign [[$iterm getInst] getLocation] lx ly
      set location [list [expr {double($lx) / $dbu}] [expr {double($ly) / $dbu}]]
    }
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $loads -location $location \
    -buffer_name core_clk_top_delay_$stages -net_name core_clk_top_delayed_$stages
  detailed_placement
  estimate_parasitics -placement
}
puts [format "top: core_clk port registers %.1f ps after the partition clock pins' mean of %.1f ps, %d more delay stages" \
  [expr {[lindex [dict get [clock_insertion] core_clk SS] 3] - [partition_pins_mean]}] [partition_pins_mean] $stages]
# The port budgets count from the clock's mean arrival at the registers.
read_constraints
estimate_parasitics -placement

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

# paths into the partitions
# The partitions' timing views leave out the 5% derate on the partitions' own
# paths, which comes to about 17 ps on a port register's 350 ps of clock and
# 8 ps on the hold buffers behind a lane's input pins: in r12 and r13 flat
# timing read the register bus to lane 2 at -9.6 ps at SS (reg_wdata[30] to
# u_lane2 u_regs.request_data[30]) where the views gave +21.1 ps. In this
# session alone, a capture at a partition's clock pin takes 30 ps more setup
# uncertainty than the constraints give, and setup is repaired with it; the
# later stages and sign-off read the constraints as they are.
set partition_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match fakeram* [[$inst getMaster] getName]]} {
    lappend partition_clock_pins [sta::find_pin [$inst getName]/core_clk]
  }
}
set setup_uncertainty [constraint_figure {set_clock_uncertainty -setup} "setup uncertainty"]
set_clock_uncertainty -setup [expr {$setup_uncertainty + 30}] $partition_clock_pins
repair_timing -setup -setup_margin 10 -skip_buffer_removal
report_checks -path_delay max -through [get_pins -of_objects [get_cells -quiet u_lane*]] -format end -group_path_count 5

# hold
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 10 -setup_margin 5 -max_buffer_percent 30
detailed_placement
check_placement -verbose
global_connect

write_db $out/cts.odb

estimate_parasitics -placement
stage_reports cts
