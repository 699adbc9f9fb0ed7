if {![info exists ::env(LEVEL)] || ![info exists ::env(DB)] || $::env(LEVEL) ni {lane hub top}} {
  puts "FAIL check_floorplan: LEVEL (lane, hub or top) and DB must be set"
  puts "check_floorplan: FAIL (could not start)"
  exit 2
}
set level $::env(LEVEL)
set db_path $::env(DB)
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
set failures 0
set items 0

proc report {item ok detail} {
  incr ::items
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_um {box} {
  return [format "(%.3f %.3f) (%.3f %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Die edge that a port's pin lies on, or "none" when it touches no edge.
proc pin_side {term} {
  set pins [$term getBPins]
  if {![llength $pins]} {
    return unplaced
  }
  set box [[lindex $pins 0] getBBox]
  set sides {}
  if {[$box yMax] == [$::die yMax]} {
    lappend sides north
  }
  if {[$box yMin] == [$::die yMin]} {
    lappend sides south
  }
  if {[$box xMax] == [$::die xMax]} {
    lappend sides east
  }
  if {[$box xMin] == [$::die xMin]} {
    lappend sides west
  }
  if {[llength $sides] == 1} {
    return [lindex $sides 0]
  }
  if {[llength $sides] > 1} {
    return corner
  }
  return none
}

proc pin_center {term} {
  set box [[lindex [$term getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc signal_ports {pattern} {
  set found {}
  foreach term [$::block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND} && [string match $pattern [$term getName]]} {
      lappend found $term
    }
  }
  return $found
}

# Edge of a macro that holds its signal pins.
proc macro_pin_edge {inst} {
  set box [$inst getBBox]
  set edges {}
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$term getBBox]
    if {[$pin xMin] == [$box xMin]} {
      dict incr edges west
    } elseif {[$pin xMax] == [$box xMax]} {
      dict incr edges east
    } elseif {[$pin yMin] == [$box yMin]} {
      dict incr edges south
    } elseif {[$pin yMax] == [$box yMax]} {
      dict incr edges north
    } else {
      dict incr edges inside
    }
  }
  if {[dict size $edges] == 1} {
    return [lindex [dict keys $edges] 0]
  }
  return "mixed $edges"
}

if {[catch {

read_db $db_path
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check_floorplan: $level [$block getName] from $db_path, die [box_um $die]"

set expected_design [dict get {lane bert_lane hub bert_hub top bert_top} $level]
report design [expr {[$block getName] eq $expected_design}] "[$block getName], expected $expected_design"

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# placement status
set unplaced {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
report placed [expr {![llength $unplaced]}] "[llength $unplaced] instances unplaced [lrange $unplaced 0 4]"

# utilization
# The outline is sized at the floorplan for the starting utilization, with the
# scan flops counted at their final size. The window runs from one point below
# the target, which allows for rounding the core to whole sites and rows, to
# six points above it, which is what placement repair and the scan enable tree
# may add before the clock tree and hold repair take their own share.
if {$level in {lane hub}} {
  set target [dict get {lane 54.0 hub 52.0} $level]
  set low [expr {$target - 1.0}]
  set high [expr {$target + 6.0}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * $used / $core_area}]
  report utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% of the %.1f um2 core, window %.1f%% to %.1f%% around the %.0f%% target" $utilization $core_area $low $high $target]
  if {[info exists ::env(UTILIZATION)]} {
    set setting [expr {100.0 * $::env(UTILIZATION)}]
    report "utilization setting" [expr {abs($setting - $target) < 0.05}] [format "flow sets %.1f%%, target %.0f%%" $setting $target]
  }
}

# routing layers
set top_layer [dict get {lane M6 hub M6 top M7} $level]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
proc layer_name {routing_level} {
  if {$routing_level <= 0} {
    return none
  }
  return [[$::tech findRoutingLayer $routing_level] getName]
}
set max_layer [layer_name [$block getMaxRoutingLayer]]
set min_layer [layer_name [$block getMinRoutingLayer]]
report "signal layers" [expr {$max_layer eq $top_layer}] "routing $min_layer to $max_layer, planned up to $top_layer"
set clock_max [$block getMaxLayerForClock]
report "clock layers" [expr {$clock_max > 0 && $clock_max <= $top_level}] \
  "up to [layer_name $clock_max], planned at most $top_layer"

set high_pins {}
foreach term [signal_ports *] {
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins "[$term getName] [[$shape getTechLayer] getName]"
      }
    }
  }
}
report "pin layers" [expr {![llength $high_pins]}] "[llength $high_pins] signal port shapes above $top_layer [lrange $high_pins 0 4]"

set supply_top [expr {$level eq "top" ? 9 : 6}]
set high_straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $supply_top} {
        dict incr high_straps "[$net getName] [[$shape getTechLayer] getName]"
      }
    }
  }
}
report "supply layers" [expr {![dict size $high_straps]}] "shapes above M$supply_top: [expr {[dict size $high_straps] ? $high_straps : 0}]"

# keep-outs around macros
# The flow cuts the rows one halo away from every macro, which keeps the macro
# edges free for pin access, so no row and no cell may reach into that ring.
set flow_file [file join $flow_dir floorplan.tcl]
set file [open $flow_file r]
set flow_text [read $file]
close $file
if {![regexp {set macro_halo ([0-9.]+)} $flow_text -> halo]} {
  error "no macro_halo setting in $flow_file"
}
set halo_dbu [expr {round($halo * $dbu)}]

# Cells are held to the keep-outs only once they stand on rows: global
# placement leaves them overlapping, and legalization moves them out.
set row_ys {}
foreach row [$block getRows] {
  dict set row_ys [[$row getBBox] yMin] 1
}
set off_rows 0
foreach cell $cells {
  if {![dict exists $row_ys [lindex [$cell getLocation] 1]]} {
    incr off_rows
  }
}
set legal [expr {$off_rows == 0}]
if {!$legal} {
  puts "note: $off_rows cells off the rows, so keep-outs are checked against rows only"
}

foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo_dbu}]
  set y0 [expr {[$box yMin] - $halo_dbu}]
  set x1 [expr {[$box xMax] + $halo_dbu}]
  set y1 [expr {[$box yMax] + $halo_dbu}]
  set intruders {}
  foreach row [$block getRows] {
    set other [$row getBBox]
    if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
      lappend intruders "row [$row getName]"
    }
  }
  foreach cell [expr {$legal ? $cells : {}}] {
    set other [$cell getBBox]
    if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
      lappend intruders [$cell getName]
    }
  }
  foreach other_macro $macros {
    if {$other_macro eq $macro} {
      continue
    }
    set other [$other_macro getBBox]
    if {[$other xMin] < [$box xMax] && [$other xMax] > [$box xMin] && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
      lappend intruders [$other_macro getName]
    }
  }
  report "keep-out [$macro getName]" [expr {![llength $intruders]}] \
    "$halo um halo, [llength $intruders] [expr {$legal ? "rows or instances" : "rows"}] inside [lrange $intruders 0 3]"
}

# pin sides
# Each signal port must match one rule; a port that no rule names fails.
set side_rules [dict get {
  lane {
    phy_* north  core_reset north  snapshot north  reg_* north
    lane_* north
    bank_* east  core_clk east
    scan_* south
  }
  hub {
    bank0_* west  lane0_* west  bank2_* west  lane2_* west
    bank1_* east  lane1_* east  bank3_* east  lane3_* east  readout_* east
    core_clk north  core_reset north  reg_* north  trigger_in north  timebase* north
    scan_* south
  }
  top {
    phy_lane* west
    m_axis_* east  trig_* east
    s_axil_* north  core_clk north  core_rst_n north  axi_clk north  axi_rst_n north  timebase_sync north
    scan_* south  test_mode south
  }
} $level]
set misplaced {}
set unplanned {}
set checked 0
foreach term [signal_ports *] {
  set name [$term getName]
  set planned ""
  foreach {pattern side} $side_rules {
    if {[string match $pattern $name]} {
      set planned $side
      break
    }
  }
  if {$planned eq ""} {
    lappend unplanned $name
    continue
  }
  set side [pin_side $term]
  if {$side ne $planned} {
    lappend misplaced "$name $side, planned $planned"
  }
  incr checked
}
report "pin sides" [expr {![llength $misplaced]}] "$checked ports, [llength $misplaced] off their edge [lrange $misplaced 0 5]"
report "pin plan" [expr {![llength $unplanned]}] "[llength $unplanned] ports with no planned edge [lrange $unplanned 0 5]"

set clock [$block findBTerm core_clk]
if {$level eq "lane"} {
  lassign [pin_center $clock] x y
  set offset [expr {abs([um $y] - [um [expr {[$die yMin] + [$die yMax]}]] / 2)}]
  report "clock pin" [expr {$offset <= 1.0}] [format "core_clk %.2f um from the middle of the east edge, at most 1 um" $offset]
}
if {$level eq "hub"} {
  lassign [pin_center $clock] x y
  set offset [expr {abs([um $x] - [um [expr {[$die xMin] + [$die xMax]}]] / 2)}]
  report "clock pin" [expr {$offset <= 1.0}] [format "core_clk %.2f um from the middle of the north edge, at most 1 um" $offset]

  # lanes 0 and 1 face the north half of the side edges, lanes 2 and 3 the south half
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach lane {0 1 2 3} {
    set wrong {}
    foreach term [concat [signal_ports bank${lane}_*] [signal_ports lane${lane}_*]] {
      lassign [pin_center $term] x y
      if {($lane < 2) != ($y > $middle)} {
        lappend wrong [$term getName]
      }
    }
    report "lane $lane pins" [expr {![llength $wrong]}] \
      "[llength $wrong] pins outside the [expr {$lane < 2 ? "north" : "south"}] half [lrange $wrong 0 3]"
  }
}

# macro orientation and place
if {$level eq "lane"} {
  set srams [lmap inst $macros {expr {[string match fakeram_256x64 [[$inst getMaster] getName]] ? $inst : [continue]}}]
  report "bank SRAMs" [expr {[llength $srams] == 4 && [llength $macros] == 4}] "[llength $srams] fakeram_256x64 of [llength $macros] macros, planned 4"
  set columns {}
  foreach sram $srams {
    dict lappend columns [[$sram getBBox] xMin] $sram
  }
  set xs [lsort -integer [dict keys $columns]]
  if {[llength $xs] != 2} {
    report "SRAM columns" 0 "[llength $xs] columns, planned 2"
  } else {
    lassign $xs west_x east_x
    set counts [list [llength [dict get $columns $west_x]] [llength [dict get $columns $east_x]]]
    report "SRAM columns" [expr {$counts eq {2 2}}] "two columns of $counts at x = [um $west_x] and [um $east_x] um"
    foreach sram [dict get $columns $west_x] {
      set edge [macro_pin_edge $sram]
      report "orientation [$sram getName]" [expr {$edge eq "east"}] "[$sram getOrient], pins on its $edge edge, planned east (west column)"
    }
    foreach sram [dict get $columns $east_x] {
      set edge [macro_pin_edge $sram]
      report "orientation [$sram getName]" [expr {$edge eq "west"}] "[$sram getOrient], pins on its $edge edge, planned west (east column)"
    }
    set gap [um [expr {[$core xMax] - [[[lindex [dict get $columns $east_x] 0] getBBox] xMax]}]]
    report "bank edge" [expr {$gap >= 0 && $gap <= 2.0}] [format "east column %.2f um from the hub-facing core edge, at most 2 um" $gap]
  }
}
if {$level eq "hub"} {
  set srams [lmap inst $macros {expr {[string match fakeram_256x128 [[$inst getMaster] getName]] ? $inst : [continue]}}]
  report "event log SRAM" [expr {[llength $srams] == 1 && [llength $macros] == 1}] "[llength $srams] fakeram_256x128 of [llength $macros] macros, planned 1"
  foreach sram $srams {
    set edge [macro_pin_edge $sram]
    report "orientation [$sram getName]" [expr {$edge eq "west"}] "[$sram getOrient], pins on its $edge edge, planned west (facing the logic)"
    set gap [um [expr {[$core xMax] - [[$sram getBBox] xMax]}]]
    report "event log edge" [expr {$gap >= 0 && $gap <= 2.0}] [format "%.2f um from the east core edge, at most 2 um" $gap]
  }
}
if {$level eq "top"} {
  set plan {u_lane0 {R0 west north} u_lane1 {MY east north} u_lane2 {MX west south} u_lane3 {R180 east south} u_hub {R0 middle middle}}
  set boxes {}
  foreach {name entry} $plan {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      report "partition $name" 0 "missing"
      continue
    }
    dict set boxes $name [$inst getBBox]
    report "orientation $name" [expr {[$inst getOrient] eq [lindex $entry 0]}] "[$inst getOrient], planned [lindex $entry 0]"
  }
  if {[dict size $boxes] == 5} {
    set hub [dict get $boxes u_hub]
    foreach {name entry} $plan {
      lassign $entry orientation east_west north_south
      set box [dict get $boxes $name]
      switch $east_west {
        west {set ok [expr {[$box xMax] <= [$hub xMin]}]}
        east {set ok [expr {[$box xMin] >= [$hub xMax]}]}
        middle {set ok [expr {[$box xMin] > [[dict get $boxes u_lane0] xMax] && [$box xMax] < [[dict get $boxes u_lane1] xMin]}]}
      }
      switch $north_south {
        north {set ok [expr {$ok && [$box yMin] >= [[dict get $boxes u_lane2] yMax]}]}
        south {set ok [expr {$ok && [$box yMax] <= [[dict get $boxes u_lane0] yMin]}]}
        middle {
          set stack [expr {([[dict get $boxes u_lane2] yMin] + [[dict get $boxes u_lane0] yMax]) / 2}]
          set ok [expr {$ok && abs(([$box yMin] + [$box yMax]) / 2 - $stack) <= $dbu}]
        }
      }
      report "place $name" $ok "[box_um $box], planned [expr {$name eq "u_hub" ? "in the middle" : "$north_south-$east_west"}]"
    }

    # channels and margins
    # Channels are the gaps between neighbouring partitions; the margins are
    # measured from the die edge to the partitions along the west, north and
    # south edges, where the top routes its horizontal wires.
    set lane0 [dict get $boxes u_lane0]
    set lane1 [dict get $boxes u_lane1]
    set lane2 [dict get $boxes u_lane2]
    set lane3 [dict get $boxes u_lane3]
    foreach {name gap} [list \
      "lane 0 to hub" [expr {[$hub xMin] - [$lane0 xMax]}] \
      "lane 2 to hub" [expr {[$hub xMin] - [$lane2 xMax]}] \
      "hub to lane 1" [expr {[$lane1 xMin] - [$hub xMax]}] \
      "hub to lane 3" [expr {[$lane3 xMin] - [$hub xMax]}] \
      "lane 2 to lane 0" [expr {[$lane0 yMin] - [$lane2 yMax]}] \
      "lane 3 to lane 1" [expr {[$lane1 yMin] - [$lane3 yMax]}]] {
      set width [um $gap]
      report "channel $name" [expr {$width > 0 && $width <= 12.0}] [format "%.2f um, at most 12 um" $width]
    }
    set west_margin [um [expr {min([$lane0 xMin], [$lane2 xMin]) - [$die xMin]}]]
    set north_margin [um [expr {[$die yMax] - max([$lane0 yMax], [$lane1 yMax], [$hub yMax])}]]
    set south_margin [um [expr {min([$lane2 yMin], [$lane3 yMin], [$hub yMin]) - [$die yMin]}]]
    foreach {name width} [list west $west_margin north $north_margin south $south_margin] {
      report "margin $name" [expr {abs($width - 10.0) <= 0.5}] [format "%.2f um, planned 10 um within 0.5 um" $width]
    }
    set aspect [expr {double([$die dx]) / [$die dy]}]
    report "aspect" [expr {$aspect >= 1.2 && $aspect <= 1.4}] [format "%.2f, planned about 1.3 (1.2 to 1.4)" $aspect]

    # PHY lanes in lane order from the north
    set bottoms {}
    set tops {}
    foreach lane {0 1 2 3} {
      set ys [lmap term [signal_ports phy_lane${lane}_*] {lindex [pin_center $term] 1}]
      lappend bottoms [tcl::mathfunc::min {*}$ys]
      lappend tops [tcl::mathfunc::max {*}$ys]
    }
    set ordered [expr {[lindex $bottoms 0] > [lindex $tops 1] && [lindex $bottoms 1] > [lindex $tops 2] && [lindex $bottoms 2] > [lindex $tops 3]}]
    report "PHY lane order" $ordered "lane 0 northmost, then lanes 1, 2 and 3"

    # register port at the east end, clocks and resets above the hub
    set quarter [expr {[$die xMin] + 0.75 * [$die dx]}]
    set west_axi [lmap term [signal_ports s_axil_*] {expr {[lindex [pin_center $term] 0] < $quarter ? [$term getName] : [continue]}}]
    report "register port pins" [expr {![llength $west_axi]}] "[llength $west_axi] s_axil pins west of the east quarter [lrange $west_axi 0 3]"
    set off_hub {}
    foreach name {core_clk core_rst_n axi_clk axi_rst_n} {
      set term [$block findBTerm $name]
      lassign [pin_center $term] x y
      if {$x < [$hub xMin] || $x > [$hub xMax]} {
        lappend off_hub $name
      }
    }
    report "clock and reset pins" [expr {![llength $off_hub]}] "[llength $off_hub] not above the hub $off_hub"
  }
}

# scan chains
# Each chain is followed from its scan_in port along SI pins, through buffers
# and inverters, to a scan_out port or, at the top, to a partition's scan pin.
proc chain_successors {net parity depth} {
  set found {}
  if {$depth > 64} {
    error "buffer depth over 64 at net [$net getName]"
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [$inst getMaster]
    set pin [[$term getMTerm] getName]
    set name [$master getName]
    if {[$master isBlock]} {
      if {[string match scan_in* $pin]} {
        lappend found [list partition "[$inst getName] $pin" $parity]
      }
    } elseif {$pin eq "SI"} {
      lappend found [list flop $inst $parity]
    } elseif {[regexp {^(BUF|HB)} $name] && $pin eq "A"} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[chain_successors $out $parity [expr {$depth + 1}]]
      }
    } elseif {[regexp {^INV} $name] && $pin eq "A"} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[chain_successors $out [expr {!$parity}] [expr {$depth + 1}]]
      }
    }
  }
  foreach term [$net getBTerms] {
    if {[string match scan_out* [$term getName]]} {
      lappend found [list port [$term getName] $parity]
    }
  }
  return $found
}

# Follows a chain from a net to its end: {end kind, end name, flops, parity, error}.
proc trace_chain {net} {
  set parity 0
  set flops {}
  while 1 {
    if {$net eq "NULL"} {
      return [list broken "" $flops $parity "unconnected output"]
    }
    set next [chain_successors $net $parity 0]
    if {[llength $next] == 0} {
      return [list broken "" $flops $parity "no scan load on net [$net getName]"]
    }
    if {[llength $next] > 1} {
      return [list broken "" $flops $parity "fork at net [$net getName] into [llength $next] scan loads"]
    }
    lassign [lindex $next 0] kind target parity
    if {$kind ne "flop"} {
      return [list $kind $target $flops $parity ""]
    }
    if {[dict exists $::on_chain $target]} {
      return [list broken "" $flops $parity "loop at [$target getName]"]
    }
    dict set ::on_chain $target 1
    lappend flops $target
    set parity [expr {!$parity}]
    set net [[$target findITerm QN] getNet]
  }
}

set chain_limit 250
set own_chains [dict get {lane 16 hub 24 top 12} $level]
set chain_ports [lsort -dictionary [lmap term [signal_ports scan_in*] {$term getName}]]
set port_count [dict get {lane 16 hub 24 top 100} $level]
report "scan ports" [expr {[llength $chain_ports] == $port_count}] "[llength $chain_ports] scan_in ports, planned $port_count"

# At the top, chains 0 to 87 pass through the partitions in the order of the
# interface's test pin table; 88 to 99 are the top's own.
set partition_of {}
if {$level eq "top"} {
  foreach {first last name} {0 15 u_lane0 16 31 u_lane1 32 47 u_lane2 48 63 u_lane3 64 87 u_hub} {
    for {set i $first} {$i <= $last} {incr i} {
      dict set partition_of $i [list $name [expr {$i - $first}]]
    }
  }
}

set on_chain {}
set chain_file ""
if {[info exists ::env(OUT_DIR)]} {
  file mkdir $::env(OUT_DIR)
  set chain_file [open [file join $::env(OUT_DIR) chains.txt] w]
}
set lengths {}
set traced 0
foreach name $chain_ports {
  regexp {\[(\d+)\]} $name -> index
  set term [$block findBTerm $name]
  lassign [trace_chain [$term getNet]] kind target flops parity problem
  if {[dict exists $partition_of $index]} {
    lassign [dict get $partition_of $index] partition pin_index
    set expected "$partition scan_in\[$pin_index\]"
    set ok [expr {$kind eq "partition" && $target eq $expected && ![llength $flops]}]
    if {$kind eq "broken"} {
      set detail "$problem after [llength $flops] top flops, planned $name to $expected directly"
    } else {
      set detail "reaches $target past [llength $flops] top flops, planned $name to $expected directly"
    }
    if {$ok} {
      set inst [$block findInst $partition]
      set net [[$inst findITerm "scan_out\[$pin_index\]"] getNet]
      lassign [trace_chain $net] kind target flops parity problem
      set ok [expr {$kind eq "port" && $target eq "scan_out\[$index\]" && ![llength $flops]}]
      set detail "$name to $expected, $partition scan_out\[$pin_index\] [expr {$kind eq "broken" ? "broken: $problem" : "to $target"}] past [llength $flops] top flops"
    }
    report "chain $index" $ok $detail
    continue
  }
  set length [llength $flops]
  if {$length} {
    incr traced
  }
  lappend lengths $length
  set ok [expr {$kind eq "port" && $target eq "scan_out\[$index\]" && $length > 0 && $length <= $chain_limit}]
  if {$kind eq "broken"} {
    set detail "broken after $length flops: $problem"
  } else {
    set detail "$length flops to $target, parity [expr {$parity ? "inverting" : "non-inverting"}], at most $chain_limit"
  }
  report "chain $index" $ok $detail
  if {$chain_file ne ""} {
    puts $chain_file "$index $length $parity"
  }
}
if {$chain_file ne ""} {
  close $chain_file
}
report "own chains" [expr {$traced == $own_chains}] "$traced chains through flops of this level, planned $own_chains"
if {[llength $lengths]} {
  report "chain length" [expr {[tcl::mathfunc::max {*}$lengths] <= $chain_limit}] \
    "longest [tcl::mathfunc::max {*}$lengths], shortest [tcl::mathfunc::min {*}$lengths] flops, at most $chain_limit"
}

# every flop on a chain
# Flops with an asynchronous set or reset (the reset synchronizers) have no
# scan twin in the kit and are listed, not counted as failures.
set flop_count 0
set off_chain {}
set not_scan {}
set asynchronous {}
foreach inst $cells {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$master isSequential] || [string match ICG* $name]} {
    continue
  }
  incr flop_count
  if {[string match DFFASR* $name]} {
    lappend asynchronous [$inst getName]
  } elseif {![string match SDFH* $name]} {
    lappend not_scan "[$inst getName] $name"
  } elseif {![dict exists $on_chain $inst]} {
    lappend off_chain [$inst getName]
  }
}
report "scan flops" [expr {![llength $not_scan]}] "[llength $not_scan] of $flop_count flops are not scan flops [lrange $not_scan 0 3]"
report "flops on chains" [expr {![llength $off_chain]}] \
  "[dict size $on_chain] on chains, [llength $off_chain] off every chain [lrange $off_chain 0 3]"
if {[llength $asynchronous]} {
  puts "note: [llength $asynchronous] asynchronous-reset flops without a scan twin: $asynchronous"
}

# scan enable
# Every scan flop and clock gate takes scan_en, through buffers only.
set enable_root [[$block findBTerm scan_en] getNet]
set reached {}
set pending [list $enable_root]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $name]} {
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      dict set reached "$inst [[$term getMTerm] getName]" 1
    }
  }
}
set missing {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name] || [string match ICG* $name]} {
    if {![dict exists $reached "$inst SE"]} {
      lappend missing [$inst getName]
    }
  }
}
report "scan enable" [expr {![llength $missing]}] "[llength $missing] scan flops or clock gates without scan_en on SE [lrange $missing 0 3]"

} message]} {
  puts "FAIL check_floorplan: $message"
  puts "check_floorplan $level: FAIL (could not complete)"
  exit 2
}

if {$failures} {
  puts "check_floorplan $level: FAIL ($failures of $items items)"
  exit 1
}
puts "check_floorplan $level: PASS ($items items)"
exit 0
