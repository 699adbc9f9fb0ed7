# Partition clock pins on the routed top. The tree stage sizes the buffer
# beside each partition clock pin on placement estimates, and in r11 the
# routed pins spread over 30 ps at SS against the 5 ps window. Placement
# estimates of new or moved nets on a routed database were off by 20 ps and
# more in trials, while resizing a buffer on its extracted nets was within
# 1 ps. So each round but the last puts delay stages behind the early pins'
# buffers by the measured shortfall, and the last, on the round before's
# extraction, only resizes the buffers. Each round routes the changed nets
# while every other net holds its wires, in a session of its own. In r13 three
# rounds left the pins 12.0 ps apart: lane 1 stood 11.7 ps short after the
# second, where a 14 ps stage would have served but the third only resized.
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/eco_routing.tcl
source $::env(FLOW_DIR)/route_repair.tcl

set round $::env(BALANCE_ROUND)
set last $::env(BALANCE_ROUNDS)
set result $out/balance_$round
read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
foreach corner $corners {
  read_spef -corner $corner $::env(IN_SPEF)
}

proc pin_arrival {pin} {
  sta::worst_slack_cmd max
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {1e12 * [dict get [lindex $arrival 1] SS]}]
}

proc pin_arrivals {leaves} {
  return [lmap {leaf pin} $leaves {pin_arrival $pin}]
}

proc spread_of {arrivals} {
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

proc report_pins {text arrivals} {
  puts [format "balance: round %s: partition clock pins %s at %s ps, spread %.1f ps" $::round $text \
    [join [lmap arrival $arrivals {format %.1f $arrival}] " "] [spread_of $arrivals]]
}

proc pass_through {} {
  file copy -force $::env(IN_DB) $::result.odb
  file copy -force $::env(IN_SPEF) $::result.spef
  exit
}

set stage_delay 17.0

# partition leaves
set leaves {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set driver [[[$inst findITerm core_clk] getNet] getFirstOutput]
  lappend leaves [$driver getInst] [sta::find_pin [$inst getName]/core_clk]
}
set arrivals [pin_arrivals $leaves]
report_pins routed $arrivals

# the top's port registers on the routed database
# The tree builder balances the top's ungated register subtree (the net
# core_clk_regs and what it drives) against the gated subtrees on its own
# estimates. On r19's routed top the port registers under it stood 60 to 80
# ps before those of the gated subtrees (hub_trigger_reg at 490.2 ps against a
# mean of 549.2 ps, reset synchronizers at 467.6 ps), and the same subtree was
# 65 ps early on a global-route trial with the tree builder's chains kept, so
# the tree stage's estimates cannot place it. And flat timing read the top's
# port registers 363.6 ps after the partition clock pins against 350 +- 10
# ps. So each round but the last measures both on the extraction: the
# subtree takes delay stages in front of its first buffer by its shortfall
# against the other port registers' mean less 5 ps, and the partition pins'
# target rises so that the port registers, with that shift, stand at the
# common insertion after the pins' mean. A stage adds about 17 ps here too.
proc clock_parent {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return [list "" ""]
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} {
    return [list [get_full_name $net] ""]
  }
  set input [sta::find_pin [get_full_name [get_cells -of_objects $driver]]/A]
  return [list [get_full_name $net] $input]
}
proc under_net {pin name} {
  for {set depth 0} {$depth < 64 && $pin ne ""} {incr depth} {
    lassign [clock_parent $pin] net pin
    if {$net eq $name} {
      return 1
    }
  }
  return 0
}
proc mean_of_list {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}
set regs_stages 0
set pin_floor ""
set regs_loads {}
if {$round < $last && [$block findNet core_clk_regs] ne "NULL"} {
  set inside {}
  set outside {}
  set core_pins {}
  dict for {pin by_corner} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    dict set core_pins [get_full_name $pin] 1
  }
  foreach name [port_registers] {
    if {![dict exists $core_pins $name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {[under_net $pin core_clk_regs]} {
      lappend inside [pin_arrival $pin]
    } else {
      lappend outside [pin_arrival $pin]
    }
  }
  set port_mean [mean_of_list [concat $inside $outside]]
  set insertion [expr {$port_mean - [mean_of_list $arrivals]}]
  puts [format "balance: round %s: core_clk port registers %.1f ps after the partition clock pins' mean; %d under core_clk_regs at %.1f ps, %d others at %.1f ps" \
    $round $insertion [llength $inside] [mean_of_list $inside] [llength $outside] [mean_of_list $outside]]
  if {[llength $inside] && [llength $outside]} {
    set shortfall [expr {[mean_of_list $outside] - 5.0 - [mean_of_list $inside]}]
    if {$shortfall > 10.0} {
      set regs_stages [expr {min(4, max(1, int(round($shortfall / $stage_delay))))}]
      foreach iterm [[$block findNet core_clk_regs] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend regs_loads [sta::find_pin [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
          lassign [[$iterm getInst] getLocation] regs_x regs_y
        }
      }
      set port_mean [expr {$port_mean + $stage_delay * $regs_stages * [llength $inside] / double([llength $inside] + [llength $outside])}]
    }
  }
  set wanted_pins [expr {$port_mean - $::env(CLOCK_INSERTION)}]
  if {$wanted_pins - [mean_of_list $arrivals] > 3.0} {
    set pin_floor $wanted_pins
  }
  puts [format "balance: round %s: core_clk_regs takes %d delay stages; partition pins wanted at %s" $round $regs_stages \
    [expr {$pin_floor eq "" ? "no later arrival" : [format "%.1f ps or later" $pin_floor]}]]
}
# paths into the partitions
# The partitions' timing views leave out the 5% derate on the partitions' own
# clock and input paths and the slew at their input pins. In r20 flat timing
# read the register bus and the reset from the top into lane 2 at -3.8 ps at
# SS (reg_wdata[30]_reg and core_reset_reg into u_lane2), where the views gave
# +29.5 and +30.8 ps, 33.3 and 34.6 ps apart. The tree stage repairs these
# paths with 30 ps more uncertainty, but this stage's delay stages in front of
# the top's register subtree then launch them later: the last round's input
# read them at 28.7 and 29.8 ps on the views. So the last round, on the round
# before's extraction, repairs setup once more with 45 ps more setup
# uncertainty at the partition clock pins, 35 ps for the views' optimism and
# 10 ps for the whole reroute still to come (from the last round to the final
# stage these two paths moved by +2.2 and +1.2 ps in r20). The later stages
# and sign-off read the constraints as they are.
set partition_margin 45.0
set partition_clock_pins [lmap {leaf pin} $leaves {set pin}]
set partition_inputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match fakeram* [[$inst getMaster] getName]]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      lappend partition_inputs $pin
    }
  }
}
proc partition_input_slack {inputs} {
  set path [lindex [find_timing_paths -path_delay max -to $inputs -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} {
    error "balance: no timed path into the partitions"
  }
  return [list [get_full_name [$path pin]] [get_property $path slack]]
}
set partition_repair 0
if {$round == $last} {
  set setup_uncertainty [constraint_figure {set_clock_uncertainty -setup} "setup uncertainty"]
  set_clock_uncertainty -setup [expr {$setup_uncertainty + $partition_margin}] $partition_clock_pins
  lassign [partition_input_slack $partition_inputs] worst_pin worst_slack
  puts [format "balance: round %s: paths into the partitions at %.1f ps with %.0f ps more uncertainty (%s)" \
    $round $worst_slack $partition_margin $worst_pin]
  set partition_repair [expr {$worst_slack < 0.0}]
  set_clock_uncertainty -setup $setup_uncertainty $partition_clock_pins
}

if {[spread_of $arrivals] <= ($round < $last ? 5.0 : 2.0) && !$regs_stages && $pin_floor eq "" && !$partition_repair} {
  puts "balance: round $round: nothing to do, the routed database passes unchanged"
  pass_through
}

# pin signatures before the change
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    dict set signatures [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]}]]
  }
  return $signatures
}
set before [signatures $block]
est::set_parasitics_src placement
global_route -start_incremental

# delay stages
# The stages go between the leaf buffer and the partition pin, so that the
# trunk into the leaves keeps its pins and wires: in r15, with the stages in
# front of the leaves, each round rerouted the trunk and moved every pin
# again, and five rounds left the pins 6.6 ps apart. There a BUFx2 stage added
# about 14 ps at SS; in front of the partition pin it adds about 17 (a trial
# on r15's routed top: 18.6 ps for one stage at the hub, 33.8 and 34.6 ps for
# two at lanes 1 and 3, while the pins without a stage moved by 1.3 ps at
# most). The next round's leaf is the last stage.
# A pin with a stage in front of it can move by about -3 to +2.5 ps in the
# last round, where that stage is resized (BUFx6f and BUFx4 against BUFx2 at
# about 3 fF in the SS Liberty), while a pin without one stays where it is.
# Stages in whole numbers alone leave the pins up to 8.5 ps apart, and in the
# same trial the rounds after the first swung between 10 and 14 ps. So each
# round takes the target arrival at which the pins, each with the number of
# new stages and the point of its reach nearest the target, spread least;
# ties go to fewer stages, then to the earlier target.
proc reach {arrival staged stages} {
  set base [expr {$arrival + $::stage_delay * $stages}]
  if {$staged || $stages > 0} {
    return [list [expr {$base - 3.0}] [expr {$base + 2.5}]]
  }
  return [list $base $base]
}
if {$round < $last} {
  set earliest [expr {[tcl::mathfunc::min {*}$arrivals] - 3.0}]
  set latest [expr {[tcl::mathfunc::max {*}$arrivals] + 40.0}]
  if {$pin_floor ne ""} {
    set earliest [expr {max($earliest, $pin_floor)}]
    set latest [expr {max($latest, $pin_floor + 40.0)}]
  }
  set best ""
  for {set target $earliest} {$target <= $latest} {set target [expr {$target + 0.25}]} {
    set points {}
    set plan {}
    foreach {leaf pin} $leaves arrival $arrivals {
      set staged [string match *_delay_* [$leaf getName]]
      set chosen ""
      for {set stages 0} {$stages <= 3} {incr stages} {
        lassign [reach $arrival $staged $stages] low high
        set point [expr {min(max($target, $low), $high)}]
        if {$chosen eq "" || abs($point - $target) < abs([lindex $chosen 1] - $target) - 0.01} {
          set chosen [list $stages $point]
        }
      }
      lappend plan [lindex $chosen 0]
      lappend points [lindex $chosen 1]
    }
    set spread [spread_of $points]
    set total [tcl::mathfunc::round [::tcl::mathop::+ 0 {*}$plan]]
    if {$best eq "" || $spread < [lindex $best 0] - 0.25 \
          || (abs($spread - [lindex $best 0]) <= 0.25 && $total < [lindex $best 1])} {
      set best [list $spread $total $target $plan]
    }
  }
  lassign $best spread total target plan
  puts [format "balance: round %s: target %.1f ps, %d delay stages, pins within %.1f ps after the last round's sizes" \
    $round $target $total $spread]
  foreach {leaf pin} $leaves arrival $arrivals stages $plan {
    lassign [$leaf getLocation] x y
    for {set stage 1} {$stage <= $stages} {incr stage} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name [$leaf getName]_delay_${round}_$stage -net_name [$leaf getName]_delayed_${round}_$stage
    }
    puts [format "balance: round $round: %s takes %d delay stages for %.1f ps" [$leaf getName] $stages [expr {$target - $arrival}]]
  }
  for {set stage 1} {$stage <= $regs_stages} {incr stage} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $regs_loads \
      -location [list [expr {double($regs_x) / $dbu}] [expr {double($regs_y) / $dbu}]] \
      -buffer_name core_clk_regs_delay_${round}_$stage -net_name core_clk_regs_delayed_${round}_$stage
  }
  if {!$total && !$regs_stages} {
    puts "balance: round $round: no pin takes a delay stage, the routed database passes unchanged"
    pass_through
  }
}

# leaf sizes
# SLVT only, like the rest of the tree, so that the pins keep together at
# every corner. Each delay stage next to a pin takes the size that brings its
# pin nearest the measured arrival at which the pins spread least.
if {$round == $last} {
  set sizes [lmap size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10} {string cat $size _ASAP7_75t_SL}]
  set choices {}
  foreach {leaf pin} $leaves {
    set original [[$leaf getMaster] getName]
    # A leaf of the tree stage keeps its size, since its input is on the
    # trunk, which a resize would reroute; only delay stages are resized.
    set candidates [expr {[string match *_delay_* [$leaf getName]] ? $sizes : [list $original]}]
    foreach master $candidates {
      $leaf swapMaster [[ord::get_db] findMaster $master]
      dict set choices $leaf $master [pin_arrival $pin]
    }
    $leaf swapMaster [[ord::get_db] findMaster $original]
  }
  # the arrival, among those measured, at which the nearest sizes spread least
  set wanted ""
  set least ""
  dict for {leaf by_master} $choices {
    foreach candidate [dict values $by_master] {
      set points {}
      dict for {other arrivals_by_master} $choices {
        set nearest ""
        foreach arrival [dict values $arrivals_by_master] {
          if {$nearest eq "" || abs($arrival - $candidate) < abs($nearest - $candidate)} {
            set nearest $arrival
          }
        }
        lappend points $nearest
      }
      if {$least eq "" || [spread_of $points] < $least} {
        set least [spread_of $points]
        set wanted $candidate
      }
    }
  }
  foreach {leaf pin} $leaves {
    set best [[$leaf getMaster] getName]
    dict for {master arrival} [dict get $choices $leaf] {
      if {abs($arrival - $wanted) < abs([dict get $choices $leaf $best] - $wanted)} {
        set best $master
      }
    }
    if {$best ne [[$leaf getMaster] getName]} {
      puts [format "balance: round %s: %s from %s to %s, %.1f ps for %.1f ps" $round [$leaf getName] \
        [[$leaf getMaster] getName] $best [dict get $choices $leaf $best] $wanted]
      $leaf swapMaster [[ord::get_db] findMaster $best]
    }
  }
  report_pins resized [pin_arrivals $leaves]

  if {$partition_repair} {
    set_clock_uncertainty -setup [expr {$setup_uncertainty + $partition_margin}] $partition_clock_pins
    # The repair sizes and swaps cells and pins only (flow/route_repair.tcl).
    # A stop all the same drops the rest of the repair: it is printed and
    # named in balance_dropped, which make prints, and the round goes on with
    # the moves made before the stop.
    if {[catch {repair_setup_on_routes 0} reason]} {
      set message "balance: round $round: the setup repair of the paths into the partitions stopped with '$reason' and is dropped"
      puts $message
      set dropped [open $out/balance_dropped a]
      puts $dropped $message
      close $dropped
    }
    lassign [partition_input_slack $partition_inputs] worst_pin worst_slack
    puts [format "balance: round %s: paths into the partitions repaired to %.1f ps with %.0f ps more uncertainty (%s)" \
      $round $worst_slack $partition_margin $worst_pin]
    set_clock_uncertainty -setup $setup_uncertainty $partition_clock_pins
  }
}

# legalize new and resized cells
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

# reroute the changed nets with their neighbours
set rerouted {}
set after [signatures $block]
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set rerouted [free_nets $block [list $name] $rerouted]
  }
}
# Resized cells (the leaves, and the setup repair's cells) keep their pins'
# names and places, so their nets are found by their masters. A cell that
# changed only its threshold voltage keeps its pins' shapes (the kit's LEF
# views of one cell in R, L and SL differ only in the implant layer), and its
# nets keep their wires.
proc footprint {master} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} $master {}]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [footprint [dict get $masters $name]] ne [footprint [[$inst getMaster] getName]]} {
    set names {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend names [$net getName]
      }
    }
    set rerouted [free_nets $block $names $rerouted]
  }
}
global_route -end_incremental

# neighbours, with a margin round the guides
# The neighbour search of the ECO's sessions takes the nets with wires inside
# the rerouted nets' guides. In r13 the corner-spacing marker stood between
# the rerouted partition_clock_trunk and an M4 stub of net2686 that lay 6 nm
# outside the trunk's M4 guide, so the stub was held and the router did not
# judge the pair. Here the guides are widened by 0.5 um on each side, more
# than any spacing rule of the routing layers.
set near [route_neighbours $block $rerouted [expr {round(0.5 * $dbu)}]]
set rerouted [free_nets $block $near $rerouted]
set neighbours [llength $near]
set held [hold_wires $block $rerouted]
puts "balance: round $round: [dict size $rerouted] nets routed with $neighbours neighbours, [dict size $held] nets hold their wires"
detailed_route -output_drc $result.drc.rpt -droute_end_iter 6 -verbose 1
release_wires $block $held
set markers [route_markers $result.drc.rpt]

# A change that leaves markers is dropped, and make prints the file.
if {$markers > 0} {
  set message "balance: round $round leaves $markers DRC markers, so the routed database passes unchanged"
  puts $message
  set dropped [open $out/balance_dropped a]
  puts $dropped $message
  close $dropped
  pass_through
}
global_connect
write_db $result.odb
extract_corners $result.spef
foreach corner $corners {
  read_spef -corner $corner $result.spef
}
report_pins extracted [pin_arrivals $leaves]
