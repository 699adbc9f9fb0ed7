# Worst setup slack, setup TNS and worst hold slack in ps at each corner.
proc slack_summary {} {
  set summary {}
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    dict set summary $corner [list \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
  return $summary
}

proc slack_lines {stage} {
  set lines {}
  dict for {corner slacks} [slack_summary] {
    lassign $slacks setup tns hold
    lappend lines [format "%-14s %-3s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $stage $corner $setup $tns $hold]
  }
  return [join $lines "\n"]
}

# Clock pins of the registers that ports reach or that reach ports. The scan
# enable is left out, since it reaches every flop and is held in sign-off.
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ne "scan_en"} {
      lappend inputs $port
    }
  }
  set instances {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    dict set instances [get_name [get_cells -of_objects $pin]] 1
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    dict set instances [get_name [get_cells -of_objects $pin]] 1
  }
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[dict exists $instances [get_name [get_cells -of_objects $pin]]]} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

# Insertion delay of each clock in ps, as the sign-off procedures measure it:
# the register's latency midway between early and late. Returns
# {clock {corner {mean min max port_mean port_min port_max port_count}}}.
proc clock_insertion {} {
  set port_pins [port_registers]
  set result {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    set port_times {}
    dict for {pin by_corner} $pins {
      set name [get_full_name $pin]
      dict for {corner seconds} $by_corner {
        dict lappend times $corner [expr {1e12 * $seconds}]
        if {$name in $port_pins} {
          dict lappend port_times $corner [expr {1e12 * $seconds}]
        }
      }
    }
    dict for {corner values} $times {
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set row [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
      if {[dict exists $port_times $corner]} {
        set ports [dict get $port_times $corner]
        lappend row [expr {[tcl::mathop::+ {*}$ports] / [llength $ports]}] \
          [tcl::mathfunc::min {*}$ports] [tcl::mathfunc::max {*}$ports] [llength $ports]
      } else {
        lappend row 0 0 0 0
      }
      dict set result $clock $corner $row
    }
  }
  return $result
}

proc clock_lines {} {
  set lines {}
  dict for {clock by_corner} [clock_insertion] {
    dict for {corner row} $by_corner {
      lassign $row mean low high port_mean port_low port_high count
      lappend lines [format "%-9s %-3s registers mean %6.1f ps  skew %5.1f ps (%6.1f to %6.1f)  %5d port registers mean %6.1f ps  off the mean %5.1f ps" \
        $clock $corner $mean [expr {$high - $low}] $low $high $count $port_mean \
        [expr {max($port_high - $mean, $mean - $port_low)}]]
    }
  }
  return [join $lines "\n"]
}

# arrival at each SRAM clock pin, against the registers on its data pins
proc macro_clock_lines {} {
  set lines {}
  foreach inst [get_cells -filter "ref_name =~ fakeram*" *] {
    set clock_pin [get_pins -of_objects $inst -filter "direction == input && name == clk"]
    set arrival [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
    dict for {clock by_corner} $arrival {
      dict for {corner seconds} $by_corner {
        lappend lines [format "%-9s %-3s %-40s clock arrival %6.1f ps" $clock $corner [get_full_name $inst] [expr {1e12 * $seconds}]]
      }
    }
  }
  return [join $lines "\n"]
}

# Timing, electrical and clock reports of a stage, with a summary in the log.
proc stage_reports {stage} {
  set file $::out/${stage}_timing.txt
  set summary [slack_lines $stage]
  set clocks [clock_lines]
  set report [open $file w]
  puts $report $summary
  puts $report ""
  puts $report $clocks
  puts $report ""
  puts $report [macro_clock_lines]
  puts $report ""
  close $report
  puts $summary
  puts $clocks
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  foreach corner $::corners {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -fields {slew cap fanout} -digits 1 >> $file
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 >> $file
  }
  tee -quiet -append -file $file {report_design_area}
}

# markers in a report of the detailed router
proc route_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set count 0
  set report [open $file r]
  while {[gets $report line] >= 0} {
    if {[string match "*violation type:*" $line]} {
      incr count
    }
  }
  close $report
  return $count
}
