# chain rules
set chain_limit 250
set sync_first_stage {*first_stage_reg}

# scan ports that no partition uses
set scan_in_ports {}
foreach term [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$term getName] -> index]} {
    continue
  }
  set net [$term getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} {
    lappend scan_in_ports [list $index $term]
  }
}
set chain_count [llength $scan_in_ports]
if {!$chain_count} {
  error "$design has no scan_in port"
}
set port_of {}
foreach entry $scan_in_ports {
  lassign $entry index term
  set out_term [$block findBTerm "scan_out\[$index\]"]
  if {$out_term eq "NULL"} {
    error "scan_in\[$index\] has no scan_out\[$index\]"
  }
  dict set port_of $index [list $term $out_term]
}

proc term_center {term} {
  set box [[lindex [$term getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock port that reaches a clock pin through clock gates and buffers.
proc clock_root {term} {
  set net [$term getNet]
  while {$net ne "NULL"} {
    if {[dict exists $::root_of $net]} {
      return [dict get $::root_of $net]
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      set root [[lindex $ports 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set root ""
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set root ""
      break
    }
  }
  return $root
}

# flops by clock domain
set root_of {}
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "no clock port found for [$inst getName]"
  }
  dict lappend domains $root [list {*}[inst_center $inst] $inst]
}

# chains per domain, in proportion to its flops
set total 0
dict for {root flops} $domains {
  incr total [llength $flops]
}
set chains_of {}
set given 0
dict for {root flops} $domains {
  set share [expr {max(1, int(round(double($chain_count) * [llength $flops] / $total)))}]
  dict set chains_of $root $share
  incr given $share
}
while {$given != $chain_count} {
  set step [expr {$given < $chain_count ? 1 : -1}]
  set pick ""
  set best 0.0
  dict for {root flops} $domains {
    set count [dict get $chains_of $root]
    if {$step < 0 && $count == 1} {
      continue
    }
    set length [expr {double([llength $flops]) / $count * $step}]
    if {$pick eq "" || $length > $best} {
      set pick $root
      set best $length
    }
  }
  dict incr chains_of $pick $step
  incr given $step
}
dict for {root flops} $domains {
  if {[llength $flops] > $chain_limit * [dict get $chains_of $root]} {
    error "$root has [llength $flops] flops, more than [dict get $chains_of $root] chains of $chain_limit"
  }
}

# Groups of equal size by recursive bisection across the longer side.
proc split_groups {flops count} {
  if {$count == 1} {
    return [list $flops]
  }
  set xs [lmap flop $flops {lindex $flop 0}]
  set ys [lmap flop $flops {lindex $flop 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $flops]
  set first [expr {$count / 2}]
  set cut [expr {int(round(double([llength $flops]) * $first / $count))}]
  return [concat \
    [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_groups [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# Nearest-neighbour order from the scan_in pin.
proc order_chain {flops x y} {
  set chain {}
  while {[llength $flops]} {
    set best -1
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set pick $index
      }
      incr index
    }
    set flop [lindex $flops $pick]
    set flops [lreplace $flops $pick $pick]
    lassign $flop x y
    lappend chain [lindex $flop 2]
  }
  return $chain
}

set groups {}
dict for {root flops} $domains {
  foreach group [split_groups $flops [dict get $chains_of $root]] {
    set xs [lmap flop $group {lindex $flop 0}]
    lappend groups [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $root $group]
  }
}

# Groups from west to east take the chains in the order of their pins.
set ports [lsort -integer -index 0 [lmap {index terms} $port_of {
  list [lindex [term_center [lindex $terms 0]] 0] $index
}]]
set groups [lsort -real -index 0 $groups]

# The RTL ties each scan output. Once the port has left that net, the net and
# the ties and buffers that drove only it are removed.
proc remove_dead_net {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        return
      }
    }
    set driver [$net getFirstOutput]
    set next "NULL"
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(TIE|BUF|INV)} $master]} {
        return
      }
      if {![string match TIE* $master]} {
        set next [[$inst findITerm A] getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

set report [open $out/scan_chains.txt w]
foreach group $groups port $ports {
  lassign $group center root flops
  set index [lindex $port 1]
  lassign [dict get $port_of $index] in_term out_term
  set chain [order_chain $flops {*}[term_center $in_term]]

  # A chain never ends on a synchronizer's first stage.
  set last [expr {[llength $chain] - 1}]
  if {[string match $sync_first_stage [[lindex $chain end] getName]]} {
    for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
      if {![string match $sync_first_stage [[lindex $chain $i] getName]]} {
        set flop [lindex $chain $i]
        set chain [linsert [lreplace $chain $i $i] end $flop]
        break
      }
    }
  }

  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block [$in_term getName]]
    $in_term connect $in_net
  }
  set previous $in_net
  foreach flop $chain {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set old [$out_term getNet]
  $out_term disconnect
  $out_term connect $previous
  remove_dead_net $old

  puts $report "chain $index $root [llength $chain]"
  foreach flop $chain {
    puts $report "  [$flop getName]"
  }
}
close $report

dict for {root count} $chains_of {
  set flops [llength [dict get $domains $root]]
  puts [format "scan stitch: %s %d flops in %d chains of at most %d" $root $flops $count \
    [expr {($flops + $count - 1) / $count}]]
}

# scan enable tree
# The scan enable reaches every scan flop and clock gate. repair_design would
# string its loads into a chain of buffers, or leave them alone under case
# analysis, so it gets a tree here: loads are grouped by location, each group
# driven by a buffer at its centre, level by level up to one buffer beside the
# port.
set tree_fanout 16
set leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_$flop_suffix]
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$flop_suffix]
set root [[$block findBTerm scan_en] getNet]
set loads {}
foreach term [$root getITerms] {
  if {[$term isInputSignal]} {
    lappend loads [list {*}[inst_center [$term getInst]] $term]
  }
}
set level 0
while {[llength $loads] > 1} {
  set count [expr {([llength $loads] + $tree_fanout - 1) / $tree_fanout}]
  set tree_master [expr {$level == 0 ? $leaf_master : $trunk_master}]
  set next {}
  set index 0
  foreach group [split_groups $loads $count] {
    set buffer [odb::dbInst_create $block $tree_master "scan_en_buffer_${level}_$index"]
    set net [odb::dbNet_create $block "scan_en_${level}_$index"]
    if {$count == 1} {
      lassign [term_center [$block findBTerm scan_en]] x y
    } else {
      set xs [lmap load $group {lindex $load 0}]
      set ys [lmap load $group {lindex $load 1}]
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    }
    set x [expr {$x - [$tree_master getWidth] / 2}]
    set y [expr {$y - [$tree_master getHeight] / 2}]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    foreach load $group {
      set term [lindex $load 2]
      $term disconnect
      $term connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $root
    lappend next [list {*}[inst_center $buffer] [$buffer findITerm A]]
    incr index
  }
  set loads $next
  incr level
}
puts "scan stitch: scan_en tree of $level levels"

# supplies of the new buffers
global_connect
