source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/netlist_names.tcl

# The top can be built again from its placed DEF, so that the partitions
# take their routed abstracts in place of the placed ones.
if {[info exists ::env(IN_DEF)]} {
  read_def $::env(IN_DEF)
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
} else {
  read_db $::env(IN_DB)
}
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
# apart from their registers, so their clock pins leave the tree here and are
# driven from their own clock's tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set term [$inst findITerm clk]
    dict set sram_clocks $inst [$term getNet]
    $term disconnect
  }
}

# partition clock pins
# At the top the partitions' clock pins get a trunk of their own, which
# reaches them ahead of the top's registers by the partitions' insertion
# delay.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![dict exists $sram_clocks $inst]} {
    [$inst findITerm core_clk] disconnect
    lappend partitions $inst
  }
}

# clock gate flavour
# The tree's buffers are SLVT. A clock path through an RVT gate slows down
# more than they do from the fast corner to the slow one, so registers that
# the tree balances at the slow corner behind fewer gates than the mean came
# 40 to 60 ps after it at the fast corner, and the lane's input ports missed
# hold there (r10). Every gate takes the SLVT cell of its size, so that every
# clock path scales alike between the corners.
set swapped 0
foreach inst [$block getInsts] {
  if {[regexp {^(ICG\w+)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base]} {
    $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    incr swapped
  }
}
puts "cts: $swapped clock gates take the SLVT cell"

# clock gate copies
# At the top a gate whose registers spread over more than 60 um gets a copy
# for each 50 um square that holds some of them, with the same clock, enable and test
# enable, so that each copy's tree stays local. In r10 the bridge's one
# read-data gate drove 160 registers over 140 by 196 um, and the tree
# builder's leaves ended up to 130 um from their registers (303.8 ps of clock
# slew).
# the input pins on a net
proc net_loads {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}
if {$level eq "top"} {
  set square [expr {50 * $dbu}]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk eq "NULL"} {
      continue
    }
    set groups {}
    set xs {}
    set ys {}
    foreach iterm [net_loads $gclk] {
      lassign [[$iterm getInst] getLocation] x y
      dict lappend groups [list [expr {$x / $square}] [expr {$y / $square}]] $iterm
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} {
      continue
    }
    set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    if {$span <= 1.2 * $square || [dict size $groups] < 2} {
      continue
    }
    set count [llength [net_loads $gclk]]
    set copy 0
    dict for {key iterms} $groups {
      set x 0
      set y 0
      foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] ix iy
        incr x $ix
        incr y $iy
      }
      set x [expr {$x / [llength $iterms]}]
      set y [expr {$y / [llength $iterms]}]
      if {$copy == 0} {
        $inst setLocation $x $y
      } else {
        set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy_$copy]
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        foreach pin {CLK ENA SE} {
          set net [[$inst findITerm $pin] getNet]
          if {$net ne "NULL"} {
            [$clone findITerm $pin] connect $net
          }
        }
        set net [odb::dbNet_create $block [$gclk getName]_copy_$copy]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach iterm $iterms {
          $iterm disconnect
          $iterm connect $net
        }
      }
      incr copy
    }
    puts [format "cts: %s split into %d copies over %d registers" [$inst getName] $copy $count]
  }
  detailed_placement
}

# clock tree
# SLVT buffers keep the tree below the insertion target; RVT buffers put the
# lane's registers 150 ps beyond it.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable -repair_clock_nets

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
      if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }

      # the tree builder's dummy loads drive nothing
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  return $found
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock latency of every register at the slow corner, in ps
proc register_latencies {} {
  set latency {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin by_corner} $pins {
      dict set latency [get_full_name $pin] [expr {1e12 * [dict get $by_corner SS]}]
    }
  }
  return $latency
}

# The database escapes the brackets in names, and the timer does not.
proc timer_name {inst mterm} {
  return [string map {\\ {}} [$inst getName]]/[$mterm getName]
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# registers below an instance of the clock tree, through buffers and gates
proc downstream_registers {inst} {
  set found {}
  set insts [list $inst]
  while {[llength $insts]} {
    set insts [lassign $insts inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach sink [[$iterm getNet] getITerms] {
        set load [$sink getInst]
        if {![$sink isInputSignal] || [[$load getMaster] isBlock]} {
          continue
        }
        if {[regexp {^(BUF|ICG)} [[$load getMaster] getName]]} {
          lappend insts $load
        } else {
          lappend found [timer_name $load [$sink getMTerm]]
        }
      }
    }
  }
  return $found
}

# clock arrival at a pin at the slow corner, in ps
proc pin_arrival {pin} {
  sta::worst_slack_cmd max
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {1e12 * [dict get [lindex $arrival 1] SS]}]
}

# delay chains of small cells
# The tree builder balances branches of unlike depth with chains of its root
# cell, BUFx16f, and at the top of each partition's tree those chains lie
# under no clock gate, so they switch every cycle: in run r16 they were most
# of the idle power of the lanes and the hub. Behind its first buffer, each
# chain is built again of the small SLVT buffer that the flow's other delay
# stages use, along the old chain's path, to the mean arrival that the
# registers below it had at the slow corner. Chains nearer the root go first,
# so that a later chain makes up what an earlier one moved. Within a round
# every chain takes the stage count that its shortfall and its own measured
# stage delay give, until no count changes.
set chain_cell BUFx2_ASAP7_75t_SL
proc is_chain_buffer {inst} {
  return [string match delaybuf_* [$inst getName]]
}
proc mean_arrival {names} {
  return [mean_of [lmap name $names {pin_arrival [sta::find_pin $name]}]]
}

# chains: a run of chain buffers each of which drives the next alone
set chains {}
foreach inst [$block getInsts] {
  if {![is_chain_buffer $inst]} {
    continue
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [is_chain_buffer [$driver getInst]] \
      && [llength [net_loads [[[$driver getInst] findITerm Y] getNet]]] == 1} {
    continue
  }
  set chain [list $inst]
  set tail $inst
  while {1} {
    set loads [net_loads [[$tail findITerm Y] getNet]]
    if {[llength $loads] != 1 || ![is_chain_buffer [[lindex $loads 0] getInst]]} {
      break
    }
    set tail [[lindex $loads 0] getInst]
    lappend chain $tail
  }
  set names [lmap iterm $loads {timer_name [$iterm getInst] [$iterm getMTerm]}]
  # The registers below the chain judge it, since a small stage's slower edge
  # also slows the gates and buffers after it; a chain with none below it is
  # judged at its loads.
  set sinks [downstream_registers $tail]
  if {![llength $sinks]} {
    set sinks $names
  }
  # The head stays, so that the driver above the chain keeps its load and
  # the branches beside the chain their arrival; a chain of one is kept whole.
  if {[llength $chain] < 2} {
    continue
  }
  lappend chains [dict create head $inst insts [lrange $chain 1 end] names $names sinks $sinks first [lindex $loads 0] \
    wanted [mean_arrival $sinks] size [llength $chain] master [[$inst getMaster] getName] \
    locations [lmap member [lrange $chain 1 end] {$member getLocation}]]
}

# The top keeps the tree builder's chains. In r19 the top's chain 6, rebuilt
# of eight small stages, fed a register branch whose 130 um net the tree
# stage's estimate read 53 ps later than the routed database did, and sign-off
# read five port registers up to 59.9 ps before their mean against 44.4 ps.
# The top's chains drew 0.249 mW under no gate at the tree stage, so idle
# power stays under its limit with them.
if {$level eq "top"} {
  puts "cts: the top keeps its [llength $chains] delay chains of the tree builder"
  set chains {}
}

# a chain is ready once no buffer of an unbuilt chain lies above it
proc chain_ready {chain unbuilt} {
  set inst [dict get $chain head]
  while {1} {
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL"} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 1
    }
    set inst [$driver getInst]
    if {[dict exists $unbuilt [$inst getName]]} {
      return 0
    }
    if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      return 1
    }
  }
}

# the stage that drives a chain's loads, where it is one of the chain's own
proc last_stage {index iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match delaybuf_small_${index}_* [[$driver getInst] getName]]} {
    return [$driver getInst]
  }
  return ""
}
proc remove_stage {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [net_loads $output] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set chain_lines {}
set pending $chains
set index 0
set round 0
while {[llength $pending]} {
  incr round
  set ready {}
  set later {}
  set unbuilt {}
  foreach chain $pending {
    foreach inst [dict get $chain insts] {
      dict set unbuilt [$inst getName] 1
    }
  }
  foreach chain $pending {
    if {[chain_ready $chain $unbuilt]} {
      dict set chain index [incr index]
      lappend ready $chain
    } else {
      lappend later $chain
    }
  }
  if {![llength $ready]} {
    error "cts: no delay chain is ready of [llength $later]"
  }
  set pending $later

  # out with the old chains, and the arrival that each leaves
  foreach chain $ready {
    set insts [dict get $chain insts]
    set input [[[dict get $chain head] findITerm Y] getNet]
    foreach iterm [net_loads [[[lindex $insts end] findITerm Y] getNet]] {
      $iterm disconnect
      $iterm connect $input
    }
    foreach inst $insts {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  estimate_parasitics -placement
  set state {}
  foreach chain $ready {
    set bare [mean_arrival [dict get $chain sinks]]
    dict set state [dict get $chain index] [dict create stages 0 arrival $bare step 17.0 serial 0 \
      previous {} done 0 tried {}]
  }

  # Stage counts until none changes. A chain's step is its own stage delay,
  # measured between its last two counts, since the loads that a stage
  # drives set it. A count that swings back is settled at whichever of the
  # two brought the loads nearer.
  for {set pass 0} {$pass < 6} {incr pass} {
    set changed 0
    foreach chain $ready {
      set i [dict get $chain index]
      set entry [dict get $state $i]
      set wanted [dict get $chain wanted]
      set stages [dict get $entry stages]
      set arrival [dict get $entry arrival]
      dict lappend entry tried [format "%d:%.1f" $stages $arrival]
      set count $stages
      if {![dict get $entry done]} {
        set previous [dict get $entry previous]
        if {[llength $previous] && [lindex $previous 0] != $stages} {
          dict set entry step [expr {max(5.0, ($arrival - [lindex $previous 1]) / ($stages - [lindex $previous 0]))}]
        }
        set count [expr {max(0, $stages + round(($wanted - $arrival) / [dict get $entry step]))}]
        if {[llength $previous] && $count == [lindex $previous 0]} {
          if {abs([lindex $previous 1] - $wanted) >= abs($arrival - $wanted)} {
            set count $stages
          }
          dict set entry done 1
        }
        dict set entry previous [list $stages $arrival]
      }
      dict set entry count $count
      dict set state $i $entry
    }
    # Removals edit the database alone, so the estimate follows them before
    # the resizer inserts any stage.
    set removed 0
    foreach chain $ready {
      set i [dict get $chain index]
      while {[dict get $state $i stages] > [dict get $state $i count]} {
        set stage [last_stage $i [dict get $chain first]]
        if {$stage eq ""} {
          error "cts: chain $i has no stage of its own at its loads"
        }
        remove_stage $stage
        dict set state $i stages [expr {[dict get $state $i stages] - 1}]
        set removed 1
        set changed 1
      }
    }
    if {$removed} {
      estimate_parasitics -placement
    }
    foreach chain $ready {
      set i [dict get $chain index]
      set entry [dict get $state $i]
      set locations [dict get $chain locations]
      while {[dict get $entry stages] < [dict get $entry count]} {
        dict incr entry serial
        dict incr entry stages
        # stage n stands where the old chain's buffer n stood, the rest at its end
        lassign [lindex $locations [expr {min([dict get $entry stages], [llength $locations]) - 1}]] x y
        insert_buffer -buffer_cell $chain_cell -load_pins [lmap name [dict get $chain names] {sta::find_pin $name}] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name delaybuf_small_${i}_[dict get $entry serial] -net_name delayed_small_${i}_[dict get $entry serial]
        set changed 1
      }
      dict set state $i $entry
    }
    if {!$changed} {
      break
    }
    estimate_parasitics -placement
    foreach chain $ready {
      set i [dict get $chain index]
      dict set state $i arrival [mean_arrival [dict get $chain sinks]]
    }
  }
  # The stage that drives the loads takes the size that brings them nearest
  # their arrival, with the count as it stands or one stage more where even
  # the slowest size leaves them early, since one small stage is 15 to 30 ps.
  # Sizes are tried on every chain of the round at once.
  proc try_sizes {chains_var state_var key} {
    upvar $chains_var chains $state_var state
    foreach master $::chain_sizes {
      foreach chain $chains {
        set i [dict get $chain index]
        set stage [last_stage $i [dict get $chain first]]
        $stage swapMaster [[ord::get_db] findMaster $master]
      }
      estimate_parasitics -placement
      foreach chain $chains {
        set i [dict get $chain index]
        dict set state $i $key $master [mean_arrival [dict get $chain sinks]]
      }
    }
  }
  set ::chain_sizes [list $chain_cell BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL \
    BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL]
  set sized [lmap chain $ready {expr {[dict get $state [dict get $chain index] stages] > 0 ? $chain : [continue]}}]
  try_sizes sized state at_count
  set extended {}
  foreach chain $ready {
    set i [dict get $chain index]
    set slowest [expr {[dict get $state $i stages] > 0 ? [dict get $state $i at_count $chain_cell] : [dict get $state $i arrival]}]
    if {$slowest < [dict get $chain wanted] - 3.0} {
      lappend extended $chain
    }
  }
  if {[llength $extended]} {
    foreach chain $extended {
      set i [dict get $chain index]
      set stage [last_stage $i [dict get $chain first]]
      if {$stage ne ""} {
        $stage swapMaster [[ord::get_db] findMaster $chain_cell]
      }
    }
    estimate_parasitics -placement
    foreach chain $extended {
      set i [dict get $chain index]
      set locations [dict get $chain locations]
      dict set state $i serial [expr {[dict get $state $i serial] + 1}]
      dict set state $i stages [expr {[dict get $state $i stages] + 1}]
      lassign [lindex $locations [expr {min([dict get $state $i stages], [llength $locations]) - 1}]] x y
      insert_buffer -buffer_cell $chain_cell -load_pins [lmap name [dict get $chain names] {sta::find_pin $name}] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name delaybuf_small_${i}_[dict get $state $i serial] -net_name delayed_small_${i}_[dict get $state $i serial]
    }
    try_sizes extended state at_more
  }
  # choose, per chain, the count and size nearest the wanted arrival
  set removed 0
  foreach chain $ready {
    set i [dict get $chain index]
    set wanted [dict get $chain wanted]
    set options {}
    set more [expr {$chain in $extended}]
    set count [expr {[dict get $state $i stages] - $more}]
    if {$count > 0} {
      dict for {master arrival} [dict get $state $i at_count] {
        lappend options [list $count $master $arrival]
      }
    } elseif {$count == 0} {
      lappend options [list 0 "" [dict get $state $i arrival]]
    }
    if {$more} {
      dict for {master arrival} [dict get $state $i at_more] {
        lappend options [list [expr {$count + 1}] $master $arrival]
      }
    }
    set best ""
    foreach option $options {
      if {$best eq "" || abs([lindex $option 2] - $wanted) < abs([lindex $best 2] - $wanted)} {
        set best $option
      }
    }
    lassign $best chosen master arrival
    if {$more && $chosen == $count} {
      remove_stage [last_stage $i [dict get $chain first]]
      dict set state $i stages $count
      set removed 1
    }
    dict set state $i master $master
  }
  if {$removed} {
    estimate_parasitics -placement
  }
  foreach chain $ready {
    set i [dict get $chain index]
    if {[dict get $state $i stages] > 0} {
      [last_stage $i [dict get $chain first]] swapMaster [[ord::get_db] findMaster [dict get $state $i master]]
    }
  }
  estimate_parasitics -placement
  foreach chain $ready {
    set i [dict get $chain index]
    dict set state $i arrival [mean_arrival [dict get $chain sinks]]
  }

  foreach chain $ready {
    set i [dict get $chain index]
    set entry [dict get $state $i]
    set tried [dict get $entry tried]
    lappend chain_lines [format "cts: chain %d (round %d, %d loads) of %d %s rebuilt behind its first with %d %s, the last %s, its registers at %.1f ps against %.1f ps (tried %s)" \
      $i $round [llength [dict get $chain names]] [dict get $chain size] [dict get $chain master] [dict get $entry stages] $chain_cell \
      [expr {[dict get $entry stages] ? [dict get $entry master] : "none"}] \
      [dict get $entry arrival] [dict get $chain wanted] [join $tried " "]]
  }
}
puts [join $chain_lines "\n"]

# SRAM clock pins
# Each SRAM gets a clock buffer of its own beside its pin, which keeps the
# SRAM's load off the tree. The buffer joins, by trial, the net of the SRAM's
# own clock tree that brings the SRAM's clock nearest the mean arrival of the
# registers on its data pins. Only nets that a tree buffer drives are tried,
# since a clock gate slows down under the extra wire.
set latency [register_latencies]
set sram_lines {}
set sram_count 0
dict for {inst net} $sram_clocks {
  set name [$inst getName]
  set data_registers {}
  set cell [sta::find_instance $name]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  foreach pin [concat [get_fanin -to $inputs -startpoints_only -flat] [get_fanout -from $outputs -endpoints_only -flat]] {
    if {[catch {get_cells -of_objects $pin} register]} {
      continue
    }
    foreach clock_pin [get_pins -quiet -of_objects $register -filter "name == CLK"] {
      if {[dict exists $latency [get_full_name $clock_pin]]} {
        lappend data_registers [dict get $latency [get_full_name $clock_pin]]
      }
    }
  }
  if {![llength $data_registers]} {
    set data_registers [dict values $latency]
  }
  set wanted [mean_of $data_registers]
  set term [$inst findITerm clk]
  set box [$term getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  incr sram_count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] sram_clock_$sram_count]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block sram_clocked_$sram_count]
  [$buffer findITerm Y] connect $sram_net
  $term connect $sram_net
  set clock_pin [get_pins -of_objects $cell -filter "name == clk"]
  set best ""
  foreach candidate [buffered_nets $net] {
    set driver [$candidate getFirstOutput]
    # The small stages of the delay chains are too weak to take an SRAM's
    # buffer and its wire as well.
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]
        || [string match delaybuf_small_* [[$driver getInst] getName]]} {
      continue
    }
    [$buffer findITerm A] connect $candidate
    estimate_parasitics -placement
    set arrival [pin_arrival $clock_pin]
    [$buffer findITerm A] disconnect
    if {$best eq "" || abs($arrival - $wanted) < abs([lindex $best 0] - $wanted)} {
      set best [list $arrival $candidate]
    }
  }
  lassign $best arrival leaf
  [$buffer findITerm A] connect $leaf
  estimate_parasitics -placement

  # An SRAM still early against its data registers gets delay buffers.
  set stages 0
  while {1} {
    set sram_arrival [pin_arrival $clock_pin]
    if {$wanted - $sram_arrival <= 15.0 || $stages >= 8} {
      break
    }
    incr stages
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $clock_pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name sram_clock_${sram_count}_delay_$stages -net_name sram_clock_${sram_count}_delayed_$stages
    estimate_parasitics -placement
  }
  lappend sram_lines [format "cts: %s clocked from %s with %d delay stages, clock at %.1f ps, data registers at %.1f ps" \
    $name [$leaf getName] $stages $sram_arrival $wanted]
}
puts [join $sram_lines "\n"]

# skew trim
# The tree builder balances the gated branches against the free ones with
# chains of delay buffers and overshoots on some. A buffer comes out of a
# chain while every register below it lies more than a stage after the mean.
set chain_buffers {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    lappend chain_buffers $inst
  }
}
while {1} {
  set latency [register_latencies]
  set mean [mean_of [dict values $latency]]
  set best ""
  foreach inst $chain_buffers {
    set times {}
    foreach pin [downstream_registers $inst] {
      if {[dict exists $latency $pin]} {
        lappend times [dict get $latency $pin]
      }
    }
    if {![llength $times]} {
      continue
    }
    set late [expr {[tcl::mathfunc::min {*}$times] - $mean}]
    if {$late > 15.0 && ($best eq "" || $late > [lindex $best 0])} {
      set best [list $late $inst [llength $times]]
    }
  }
  if {$best eq ""} {
    break
  }
  lassign $best late inst count
  puts [format "cts: %s removed, %d registers below it %.1f ps or more after the mean of %.1f ps" [$inst getName] $count $late $mean]
  set chain_buffers [lsearch -all -inline -not -exact $chain_buffers $inst]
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
  estimate_parasitics -placement
}


proc port_location {block port} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {min(max([$box xCenter], [$core xMin]), [$core xMax]) / double($dbu)}] \
    [expr {min(max([$box yCenter], [$core yMin]), [$core yMax]) / double($dbu)}]]
}

# clock input buffers
# Each clock pin drives one buffer beside it, so the port's driver sees a
# short net and the top's tree one input. The port takes a new net at each
# insertion, and the net that it had stays on the loads' side.
set clock_ports [lmap port {core_clk axi_clk} {
  if {[$block findBTerm $port] eq "NULL"} continue
  set port
}]
foreach port $clock_ports {
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_SL -net [[[$block findBTerm $port] getNet] getName] \
    -location [port_location $block $port] -buffer_name ${port}_input -net_name ${port}_input_net
}

# The tree's buffers take legal places before the arrivals are measured.
detailed_placement
estimate_parasitics -placement

# partition trunk
# One driver at the middle of the partitions' clock pins feeds a buffer beside
# each pin. Each of these takes the size and flavour whose arrival lies
# nearest the latest pin's earliest arrival, so the pins arrive together.
set target $::env(CLOCK_INSERTION)
if {[llength $partitions]} {
  set x 0
  set y 0
  foreach inst $partitions {
    set box [[$inst findITerm core_clk] getBBox]
    incr x [$box xCenter]
    incr y [$box yCenter]
  }
  set x [expr {$x / [llength $partitions] / double($dbu)}]
  set y [expr {$y / [llength $partitions] / double($dbu)}]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] partition_clock_driver]
  $driver setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $driver setPlacementStatus PLACED
  set trunk [odb::dbNet_create $block partition_clock_trunk]
  [$driver findITerm A] connect [[$block findBTerm core_clk] getNet]
  [$driver findITerm Y] connect $trunk
  # SLVT only, like the rest of the tree, so that the pins keep together at
  # every corner.
  set leaf_masters {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
    BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL}
  set leaves {}
  foreach inst $partitions {
    set term [$inst findITerm core_clk]
    set box [$term getBBox]
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] [$inst getName]_clock]
    $leaf setLocation [$box xCenter] [$box yCenter]
    $leaf setPlacementStatus PLACED
    set net [odb::dbNet_create $block [$inst getName]_clocked]
    [$leaf findITerm A] connect $trunk
    [$leaf findITerm Y] connect $net
    $term connect $net
    lappend leaves $leaf [sta::find_pin [$inst getName]/core_clk]
  }
  estimate_parasitics -placement

  # arrival of every pin with every leaf master
  set choices {}
  foreach {leaf pin} $leaves {
    foreach master $leaf_masters {
      $leaf swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      dict set choices $leaf $master [pin_arrival $pin]
    }
    $leaf swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
  }
  set wanted 0.0
  dict for {leaf arrivals} $choices {
    set wanted [expr {max($wanted, [tcl::mathfunc::min {*}[dict values $arrivals]])}]
  }
  foreach {leaf pin} $leaves {
    set best ""
    dict for {master arrival} [dict get $choices $leaf] {
      if {$best eq "" || abs($arrival - $wanted) < abs([dict get $choices $leaf [lindex $best 0]] - $wanted)} {
        set best [list $master]
      }
    }
    $leaf swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  }
  estimate_parasitics -placement
  set arrivals [lmap {leaf pin} $leaves {pin_arrival $pin}]
  puts [format "cts: partition clock pins at %s ps" [join [lmap arrival $arrivals {format %.1f $arrival}] " "]]
  set target [expr {[mean_of $arrivals] + $::env(CLOCK_INSERTION)}]
}

# insertion delay target
# Every partition reaches the same mean arrival at its port registers at the
# slow corner, and the top's registers that arrival after the partitions'
# clock pins. Small SLVT delay buffers, like the rest of the tree, go between
# each clock pin and its input buffer until the mean lies within 10 ps of the
# target.
foreach port $clock_ports {
  set delay_stages 0
  while {1} {
    set port_mean [lindex [dict get [clock_insertion] $port SS] 3]
    puts [format "cts: %s port registers at %.1f ps after %d delay stages, target %.1f ps" $port $port_mean $delay_stages $target]
    if {$target - $port_mean <= 10.0} {
      break
    }
    incr delay_stages
    set loads {}
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "partition_clock_driver"} {
        lappend loads [sta::find_pin [timer_name [$iterm getInst] [$iterm getMTerm]]]
      }
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $loads -location [port_location $block $port] \
      -buffer_name ${port}_delay_$delay_stages -net_name ${port}_delayed_$delay_stages
    estimate_parasitics -placement
  }
}

# The port budgets count from the clock's mean arrival at the registers, so
# the constraints are read again on the built tree.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
stage_reports cts_tree

# timing repair
# The hold margin covers the flat run, where a partition's hold reads a few
# ps worse than alone. Hold repair may use the platform's delay cells, which
# the weak-cell rule of synthesis keeps out otherwise.
repair_design

# The top keeps the repeaters of its long nets, which setup repair would take
# out and leave far over the slew limit.
set keep_repeaters [expr {$level eq "top" ? "-skip_buffer_removal" : ""}]
repair_timing -setup -setup_margin 10 {*}$keep_repeaters
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 10 -setup_margin 5 -max_buffer_percent 30
detailed_placement
check_placement -verbose
global_connect

write_db $out/cts.odb

estimate_parasitics -placement
stage_reports cts
