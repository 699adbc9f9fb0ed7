# Power of a level's clock network by part, at the typical corner, on a
# database of any stage from the tree onward: the figure by which a change to
# the tree is judged before any detailed route.
#
# A buffer under no clock gate switches every cycle whatever the design does,
# so its power is the same in the idle and the workload windows of the idle
# power bench. The clock's own activity serves here in place of a simulation.
# Parasitics come from IN_SPEF where it is given, else from the placement.
#
# Prints one CLOCKPOWER line a part (role, gated or not, count, cell types,
# mW), a CLOCKPOWER total of the ungated buffers, and the insertion at SS.
# Fails when a clock buffer matches no role or no power line can be read.

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/reports.tcl

if {[lsearch $corners TT] < 0 || [lsearch $corners SS] < 0} {
  error "clock_power: CORNERS must hold SS and TT, not '$corners'"
}

read_db $::env(IN_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {[info exists ::env(IN_SPEF)] && $::env(IN_SPEF) ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $::env(IN_SPEF)
  }
  set parasitics "extracted ($::env(IN_SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# gated: a clock gate lies between the instance and the clock root
set ::gated {}
proc behind_gate {inst} {
  set chain {}
  set result 0
  while {1} {
    set name [$inst getName]
    if {[dict exists $::gated $name]} {
      set result [dict get $::gated $name]
      break
    }
    lappend chain $name
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
        set input $iterm
        break
      }
    }
    if {$input eq ""} {
      break
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set result 1
      break
    }
  }
  foreach name $chain {
    dict set ::gated $name $result
  }
  return $result
}

# role of a clock buffer by the name that the tree builder or the flow gives it
proc role_of {name} {
  switch -regexp -- $name {
    {^delaybuf_} { return "delay chains" }
    {^clkload} { return "dummy loads" }
    {^clkbuf_leaf_} { return "leaf buffers" }
    {^clkbuf_regs_} { return "register branches" }
    {^clkbuf_[0-9]+_} { return "root and trunk" }
    {^(core_clk|axi_clk)_(\w+_)?delay_} { return "port delay stages" }
    {^(core_clk|axi_clk)_input} { return "clock input buffers" }
    {^sram_clock_} { return "SRAM clock buffers" }
    {^(partition_clock_driver|u_\w+_clock)} { return "partition trunk" }
    {_delay_[0-9]+$} { return "partition trunk" }
    {^(wire|clkbuf|clone|split|rebuffer|load_slew)} { return "clock net repair" }
    default { return "" }
  }
}

# clock buffers: every buffer or inverter whose input net is a clock net
set parts {}
set unmatched {}
set registers {ungated 0 gated 0}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|DLL|DHL)} $master]} {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
      set driver [[$clock getNet] getFirstOutput]
      set register_gated [expr {$driver ne "NULL" && ([string match ICG* [[[$driver getInst] getMaster] getName]] || [behind_gate [$driver getInst]])}]
      dict incr registers [expr {$register_gated ? "gated" : "ungated"}]
    }
    continue
  }
  set part ""
  if {[string match ICG* $master]} {
    set part "clock gates"
  } elseif {[regexp {^(BUF|INV|HB)} $master]} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      # a dummy load has its input on the clock and nothing on its output
      continue
    }
    if {[[$input getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set part [role_of [$inst getName]]
    if {$part eq ""} {
      lappend unmatched "[$inst getName] ($master)"
      continue
    }
  } else {
    continue
  }
  set key "$part|[expr {[behind_gate $inst] ? "gated" : "ungated"}]"
  dict lappend parts $key [list [$inst getName] $master]
}
if {[llength $unmatched]} {
  error "clock_power: [llength $unmatched] clock buffers match no role: [lrange $unmatched 0 9]"
}
if {![dict size $parts]} {
  error "clock_power: no clock buffer found"
}

# power of each instance at TT
set names {}
dict for {key members} $parts {
  foreach member $members {
    lappend names [string map {\\ {}} [lindex $member 0]]
  }
}
set instances [get_cells $names]
set report $out/clock_power_instances.txt
report_power -corner TT -instances $instances -digits 9 > $report
set power {}
set file [open $report r]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*([-+0-9.e]+)\s+([-+0-9.e]+)\s+([-+0-9.e]+)\s+([-+0-9.e]+)\s+(\S+)\s*$} $line -> internal switching leakage total name]} {
    dict set power [string map {\\ {}} $name] $total
  }
}
close $file
if {[dict size $power] != [llength $names]} {
  error "clock_power: [dict size $power] power lines read for [llength $names] instances, see $report"
}

puts "CLOCKPOWER parasitics $parasitics; clock at [get_property [lindex [all_clocks] 0] period] ps; TT"
set ungated_total 0.0
set all_total 0.0
foreach key [lsort [dict keys $parts]] {
  lassign [split $key |] part gate
  set sum 0.0
  set cells {}
  foreach member [dict get $parts $key] {
    lassign $member name master
    set sum [expr {$sum + [dict get $power [string map {\\ {}} $name]]}]
    dict incr cells [regsub {_ASAP7_75t_} $master _]
  }
  set cell_text [join [lmap {cell count} [lsort -stride 2 -index 0 $cells] {string cat $count x $cell}] ", "]
  puts [format "CLOCKPOWER %-20s %-8s %5d  %8.4f mW  %s" $part $gate [llength [dict get $parts $key]] [expr {1e3 * $sum}] $cell_text]
  if {$gate eq "ungated"} {
    set ungated_total [expr {$ungated_total + $sum}]
  }
  set all_total [expr {$all_total + $sum}]
}
puts [format "CLOCKPOWER total ungated %.4f mW, all clock buffers and gates %.4f mW" [expr {1e3 * $ungated_total}] [expr {1e3 * $all_total}]]
puts [format "CLOCKPOWER registers: %d under no gate, %d gated" [dict get $registers ungated] [dict get $registers gated]]
puts [clock_lines]
