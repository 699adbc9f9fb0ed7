source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/netlist_names.tcl

read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_constraints
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# netlist names
set removed [remove_stale_port_nets $block]
set renamed [rename_clashing_nets $block]
puts "cts: $removed stale port nets removed, $renamed nets renamed"

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked
# apart from their registers, so their clock pins leave the tree here and join
# a leaf of their own clock's register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set term [$inst findITerm clk]
    dict set sram_clocks $inst [$term getNet]
    $term disconnect
  }
}

# clock tree
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable -balance_levels -repair_clock_nets

# Nets below a clock net through buffers only, so they carry the same gated
# clock.
proc buffered_nets {net} {
  set nets [list $net]
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# SRAM clock pins join the leaf net of their clock whose registers lie nearest
set sram_lines {}
dict for {inst net} $sram_clocks {
  set term [$inst findITerm clk]
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach leaf [buffered_nets $net] {
    foreach iterm [$leaf getITerms] {
      if {![string match SDF* [[[$iterm getInst] getMaster] getName]] || ![$iterm isInputSignal]} {
        continue
      }
      set box [$iterm getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $leaf [[$iterm getInst] getName]]
      }
    }
  }
  lassign $nearest distance leaf register
  $term connect $leaf
  lappend sram_lines [format "%s joins %s beside %s, %.1f um" [$inst getName] [$leaf getName] $register [expr {double($distance) / $dbu}]]
}
puts [join $sram_lines "\n"]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# insertion delay target
# Every partition reaches the same mean arrival at its port registers at the
# slow corner, so delay buffers go between the clock port and the tree's root
# until the mean lies within 10 ps of the target.
set target $::env(CLOCK_INSERTION)
set root_net [[$block findBTerm core_clk] getNet]
set box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set pad_x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax]) / double($dbu)}]
set pad_y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax]) / double($dbu)}]
set delay_stages 0
while {1} {
  set port_mean [lindex [dict get [clock_insertion] core_clk SS] 3]
  puts [format "cts: core_clk port registers at %.1f ps after %d delay stages, target %.1f ps" $port_mean $delay_stages $target]
  if {$target - $port_mean <= 10.0} {
    break
  }
  incr delay_stages
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$root_net getName] \
    -location [list $pad_x $pad_y] -buffer_name clock_delay_$delay_stages -net_name clock_delayed_$delay_stages
  estimate_parasitics -placement
}

# The port budgets count from the clock's mean arrival at the registers, so
# the constraints are read again on the built tree.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
stage_reports cts_tree

# timing repair
# The hold margin covers the flat run, where a partition's hold reads a few
# ps worse than alone.
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10 -setup_margin 5
detailed_placement
check_placement -verbose
global_connect

write_db $out/cts.odb

estimate_parasitics -placement
stage_reports cts
