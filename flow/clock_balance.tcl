source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/reports.tcl

read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
estimate_parasitics -placement

# The top's tree root stands over the hub, so registers that the placer
# pulled towards the partitions' pins are clocked up to 80 ps before those in
# the east strip. Each leaf net whose registers all lie early gets delay
# buffers between its driver and its registers until its mean arrival is
# within the tolerance of its clock's mean arrival at the port registers.
set tolerance 15.0
set stage_limit 6

proc leaf_groups {} {
  set groups {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin by_corner} $pins {
      set inst [$::block findInst [string map {"[" "\\[" "]" "\\]"} [get_full_name [get_cells -of_objects $pin]]]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      dict lappend groups [list $clock [get_full_name $net]] [list $pin $inst [expr {1e12 * [dict get $by_corner SS]}]]
    }
  }
  return $groups
}

proc port_means {} {
  set means {}
  dict for {clock corners} [clock_insertion] {
    dict set means $clock [lindex [dict get $corners SS] 3]
  }
  return $means
}

set buffered 0
for {set round 1} {$round <= $stage_limit} {incr round} {
  set means [port_means]
  set inserted 0
  dict for {leaf members} [leaf_groups] {
    set clock [lindex $leaf 0]
    if {![dict exists $means $clock]} {
      continue
    }
    set target [dict get $means $clock]
    set pins [lmap member $members {lindex $member 0}]
    set times [lmap member $members {lindex $member 2}]
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    set latest [tcl::mathfunc::max {*}$times]
    if {$target - $mean <= $tolerance || $latest > $target} {
      continue
    }
    set x 0
    set y 0
    foreach member $members {
      lassign [[lindex $member 1] getLocation] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set location [list [expr {$x / [llength $pins] / double($dbu)}] [expr {$y / [llength $pins] / double($dbu)}]]
    incr buffered
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pins -location $location \
      -buffer_name clock_balance_$buffered -net_name clock_balanced_$buffered
    incr inserted
  }
  puts "clock balance: round $round delayed $inserted leaf nets"
  if {!$inserted} {
    break
  }
  estimate_parasitics -placement
}

# long nets
# The register bus runs some 200 um to lanes 0 and 2. Without repeaters along
# it, setup repair buffered only its ends and the routed slew at the lanes'
# pins reached 670 ps.
repair_design -max_wire_length 100

# hold after the later arrivals
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 10 -setup_margin 5 -max_buffer_percent 30
detailed_placement
check_placement -verbose
global_connect

write_db $out/cts.odb

estimate_parasitics -placement
stage_reports cts
