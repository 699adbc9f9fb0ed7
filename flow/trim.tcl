# Port registers on the routed partition. The tree stage trims the delay
# chains on placement estimates, so in r12 the lane's ungated branch, which
# holds most port registers, reached them 11 ps after the mean of all
# registers at SS and 9 ps at FF on the extracted clock. With the 5% clock
# derate on both sides of a port budget, that left phy_valid to in_valid_reg
# 6 ps short of hold at FF with no setup slack for a delay cell. A chain
# buffer comes out here while every register below it lies more than half a
# stage (7 ps) after the mean and port registers are among them. The changed
# nets are routed while every other net holds its wires, and the ECO that
# follows repairs timing on the new clock.
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/eco_routing.tcl

read_db $::env(IN_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
foreach corner $corners {
  read_spef -corner $corner $::env(IN_SPEF)
}

proc pass_through {} {
  file copy -force $::env(IN_DB) $::out/trim.odb
  file copy -force $::env(IN_SPEF) $::out/trim.spef
  exit
}

proc register_latencies {} {
  set latency {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin by_corner} $pins {
      dict set latency [get_full_name $pin] [expr {1e12 * [dict get $by_corner SS]}]
    }
  }
  return $latency
}

proc downstream_registers {inst} {
  set found {}
  set insts [list $inst]
  while {[llength $insts]} {
    set insts [lassign $insts inst]
    set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach sink [$net getITerms] {
      set load [$sink getInst]
      if {![$sink isInputSignal]} {
        continue
      }
      if {[regexp {^(BUF|ICG)} [[$load getMaster] getName]]} {
        lappend insts $load
      } else {
        lappend found [string map {\\ {}} [$load getName]]/[[$sink getMTerm] getName]
      }
    }
  }
  return $found
}

set port_pins {}
foreach pin [port_registers] {
  dict set port_pins $pin 1
}

# chain buffers to take out
# Chains are taken greedily, the one with the most port registers first. A
# BUFx16f stage of a chain is about 15 ps at SS, which its registers lose.
set latency [register_latencies]
set candidates {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    set pins [lmap pin [downstream_registers $inst] {
      if {![dict exists $latency $pin]} continue
      set pin
    }]
    set ports [llength [lmap pin $pins {
      if {![dict exists $port_pins $pin]} continue
      set pin
    }]]
    if {$ports} {
      lappend candidates [list $inst $pins $ports]
    }
  }
}
set removed {}
while {1} {
  set mean [expr {[tcl::mathop::+ {*}[dict values $latency]] / [dict size $latency]}]
  set best ""
  foreach candidate $candidates {
    lassign $candidate inst pins ports
    if {[lsearch -exact $removed $inst] >= 0} {
      continue
    }
    set late [expr {[tcl::mathfunc::min {*}[lmap pin $pins {dict get $latency $pin}]] - $mean}]
    if {$late > 7.0 && ($best eq "" || $ports > [lindex $best 2])} {
      set best [list $inst $pins $ports $late]
    }
  }
  if {$best eq ""} {
    break
  }
  lassign $best inst pins ports late
  puts [format "trim: %s comes out, its %d registers (%d port registers) %.1f ps or more after the mean of %.1f ps" \
    [$inst getName] [llength $pins] $ports $late $mean]
  lappend removed $inst
  foreach pin $pins {
    dict set latency $pin [expr {[dict get $latency $pin] - 15.0}]
  }
}
if {![llength $removed]} {
  puts "trim: no chain has every register below it more than 7 ps after the mean"
  pass_through
}

remove_fillers
est::set_parasitics_src placement
global_route -start_incremental
set rerouted {}
foreach inst $removed {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  set rerouted [free_nets $block [list [$input getName]] $rerouted]
}
global_route -end_incremental
lassign [free_with_neighbours $block $rerouted] rerouted neighbours
set held [hold_wires $block $rerouted]
puts "trim: [dict size $rerouted] nets routed with $neighbours neighbours, [dict size $held] nets hold their wires"
detailed_route -output_drc $out/trim_drc.rpt -droute_end_iter 6 -verbose 1
release_wires $block $held
set markers [route_markers $out/trim_drc.rpt]
puts "trim: $markers DRC markers, which the ECO's whole reroute routes again"

global_connect
write_db $out/trim.odb
extract_corners $out/trim.spef
foreach corner $corners {
  read_spef -corner $corner $out/trim.spef
}
stage_reports trim
