set root [file normalize [file join [file dirname [info script]] ..]]
set platform /opt/orfs/flow/platforms/asap7
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT_DIR)
file mkdir $out

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

suppress_msg 1212

source $root/scripts/timing_procedures.tcl
read_corner_libraries $platform $corner $out

# netlists, linked flat
foreach level {lane hub top} {
  read_verilog $::env(NETLIST_[string toupper $level])
}
link_design bert_top

set partitions {u_lane0 bert_lane u_lane1 bert_lane u_lane2 bert_lane u_lane3 bert_lane u_hub bert_hub}
dict for {instance module} $partitions {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || [get_property $cell ref_name] ne $module || [llength [get_cells -quiet $instance/*]] == 0} {
    fail "netlist: $instance is not a linked $module"
  }
}
set black_boxes {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq "NULL"
      && [llength [get_pins -quiet -of_objects $cell]]} {
    lappend black_boxes [get_full_name $cell]
  }
}
if {[llength $black_boxes]} {
  fail "netlist: [llength $black_boxes] connected instances have no Liberty view: [lrange $black_boxes 0 4]"
}

# parasitics
# The top goes first: a partition's port nets then join the top's networks
# across the boundary, while a top read later would replace those networks.
read_spef $::env(SPEF_TOP)
dict for {instance module} $partitions {
  read_spef -path $instance $::env(SPEF_[string toupper [string map {bert_ ""} $module]])
}
foreach problem [unannotated_drivers] {
  fail $problem
}

# constraints of the mode, on the built tree
set ::clock_tree_built 1
read_sdc $root/constraints/bert_top.$mode.sdc
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  puts "flat_timing: extra constraints $::env(EXTRA_SDC)"
  read_sdc $::env(EXTRA_SDC)
}
set_propagated_clock [all_clocks]

# slack
set report [open $out/summary.txt w]
proc record {text} {
  puts $text
  puts $::report $text
}
record "flat timing, mode $mode, corner $corner, parasitics $::env(PARASITICS)"
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  if {abs($worst) > 1e-3} {
    fail "$check: no path is timed"
    continue
  }
  record [format "%-5s WNS %9s ps  TNS %11s ps" $check [ps $worst] [ps $total]]
  if {$worst < 0} {
    fail "$check: WNS [ps $worst] ps, TNS [ps $total] ps"
  }
}

# unconstrained endpoints, unclocked registers and loops
# An input bounded only by set_max_delay is listed as unconstrained, so an
# endpoint counts when no timed path at all ends there.
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $out/check_setup.txt
set file [open $out/check_setup.txt r]
set kind ""
set listed {}
while {[gets $file line] >= 0} {
  if {[regexp {^Warning: There (?:is|are) (\d+) (.+)\.$} $line -> count kind]} {
    dict set listed $kind {}
  } elseif {[regexp {^  (\S.*)$} $line -> name] && $kind ne ""} {
    dict lappend listed $kind $name
  } elseif {$line ne ""} {
    close $file
    error "unread line of check_setup: $line"
  }
}
close $file
set untimed {}
dict for {kind names} $listed {
  if {[string match "unconstrained endpoint*" $kind]} {
    foreach name $names {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports $name]
      }
      if {![llength [find_timing_paths -to $pin -path_delay max]]} {
        lappend untimed $name
      }
    }
  } elseif {[string match "input port* missing set_input_delay" $kind]} {
    continue
  } else {
    fail "check_setup: [llength $names] $kind: [lrange $names 0 4]"
  }
}
record "unconstrained endpoints [llength $untimed]"
if {[llength $untimed]} {
  fail "unconstrained: [llength $untimed] endpoints: [lrange $untimed 0 4]"
}

# paths across the partition boundaries
# The clock and the scan enable cross every boundary and carry no data path.
set crossing {}
dict for {instance module} $partitions {
  foreach direction {input output} {
    set pins {}
    foreach pin [get_pins -quiet -filter "direction == $direction" $instance/*] {
      if {![regexp {/(core_clk|scan_en)$} [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
    dict set crossing $instance $direction $pins
  }
}
record "worst paths through each partition boundary (ps)"
record [format "  %-8s %-6s %9s %9s" partition pins setup hold]
foreach {check side} {setup max hold min} {
  set boundary($check) {}
}
dict for {instance directions} $crossing {
  dict for {direction pins} $directions {
    set slacks {}
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} {
        fail "boundary: no $check path through the $direction pins of $instance"
        lappend slacks -
        continue
      }
      set worst [worst_end $ends]
      # path ends last only until the next search
      set start [get_full_name [[[$worst path] start_path] pin]]
      lappend slacks [ps [$worst slack]]
      lappend boundary($check) [list [$worst slack] $instance $direction $start [get_full_name [$worst pin]]]
    }
    record [format "  %-8s %-6s %9s %9s" $instance $direction {*}$slacks]
  }
}
foreach {check side} {setup max hold min} {
  foreach entry [lsort -real -index 0 $boundary($check)] {
    lassign $entry slack instance direction start end
    record [format "  worst %-5s %8s ps  %s %s: %s -> %s" $check [ps $slack] $instance $direction $start $end]
    break
  }
}
set all_crossing [concat {*}[lmap {instance directions} $crossing {concat {*}[dict values $directions]}]]
report_checks -path_delay max -through $all_crossing -group_path_count 20 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -fields {slew cap fanout} -digits 1 > $out/boundary_setup.txt
report_checks -path_delay min -through $all_crossing -group_path_count 20 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -fields {slew cap fanout} -digits 1 > $out/boundary_hold.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {slew cap fanout} -digits 1 > $out/setup.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {slew cap fanout} -digits 1 > $out/hold.txt

# worst slack of each interface between levels, for the comparison with the
# partitions' timing views
if {$mode eq "func"} {
  write_interface_slacks $out/interfaces.txt
}

# clock insertion of the partitions
# Every partition reaches its port registers 350 ps after its clock pin,
# within 10 ps, at the slow corner, the pins see core_clk within 5 ps of each
# other, and the top's own port registers sit at the pins' arrival plus 350 ps.
proc rising_arrival {pin} {
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrival core_clk]} {
    return ""
  }
  return [expr {1e12 * [lindex [dict get $arrival core_clk] 1]}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc port_register_arrivals {inputs outputs prefix} {
  set instances {}
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
      dict set instances [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
      dict set instances [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $instances $name] && [regexp $prefix $name]} {
      set arrival [rising_arrival $pin]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
  }
  return $arrivals
}

if {$mode eq "func"} {
  set target 350.0
  set tolerance 10.0
  set pin_window 5.0
  record "core_clk insertion of the partitions (ps)"
  record [format "  %-8s %9s %14s %9s %10s" partition pin "port registers" insertion registers]
  set pin_arrivals {}
  dict for {instance module} $partitions {
    set pin_loads [get_pins -quiet -filter "direction == input" -of_objects [get_nets $instance/core_clk]]
    set arrivals [lmap pin $pin_loads {rising_arrival $pin}]
    set registers [port_register_arrivals [dict get $crossing $instance input] \
      [dict get $crossing $instance output] "^$instance/"]
    if {![llength $pin_loads] || "" in $arrivals || ![llength $registers]} {
      fail "insertion: $instance has no clocked pin load or port register"
      continue
    }
    set pin_arrival [mean $arrivals]
    set register_arrival [mean $registers]
    set insertion [expr {$register_arrival - $pin_arrival}]
    dict set pin_arrivals $instance $pin_arrival
    record [format "  %-8s %9.1f %14.1f %9.1f %10d" $instance $pin_arrival $register_arrival $insertion [llength $registers]]
    if {$corner eq "SS" && abs($insertion - $target) > $tolerance} {
      fail [format "insertion: %s reaches its port registers %.1f ps after its clock pin, target %.1f +- %.1f ps" \
        $instance $insertion $target $tolerance]
    }
  }
  set top_inputs [concat [all_inputs -no_clocks] {*}[lmap {instance directions} $crossing {dict get $directions output}]]
  set top_outputs [concat [all_outputs] {*}[lmap {instance directions} $crossing {dict get $directions input}]]
  set top_inputs [lsearch -all -inline -not -exact $top_inputs [get_ports scan_en]]
  set top_registers [port_register_arrivals $top_inputs $top_outputs {^[^/]+$}]
  if {[dict size $pin_arrivals] && [llength $top_registers]} {
    set spread [expr {[tcl::mathfunc::max {*}[dict values $pin_arrivals]] - [tcl::mathfunc::min {*}[dict values $pin_arrivals]]}]
    set top_arrival [mean $top_registers]
    set top_insertion [expr {$top_arrival - [mean [dict values $pin_arrivals]]}]
    record [format "  %-8s %9s %14.1f %9.1f %10d" top "" $top_arrival $top_insertion [llength $top_registers]]
    record [format "  partition clock pins within %.1f ps" $spread]
    if {$corner eq "SS" && $spread > $pin_window} {
      fail [format "insertion: the partition clock pins spread over %.1f ps, limit %.1f ps" $spread $pin_window]
    }
    if {$corner eq "SS" && abs($top_insertion - $target) > $tolerance} {
      fail [format "insertion: the top's port registers sit %.1f ps after the partition clock pins, target %.1f +- %.1f ps" \
        $top_insertion $target $tolerance]
    }
  } else {
    fail "insertion: no partition clock pin or top port register was measured"
  }
}

set verdict [expr {[llength $failures] ? "FAIL ([llength $failures] items)" : "PASS"}]
record "flat_timing $mode $corner: $verdict"
close $report
exit [expr {[llength $failures] ? 1 : 0}]
