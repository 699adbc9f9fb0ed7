# ICG views without the conditions on their clock arcs
# Once scan_en holds SE at 1, OpenSTA keeps only the falling arc of a gate,
# whose condition is then true, and drops its unconditional arc, so no rising
# clock edge passes and the gated registers go untimed in the shift mode. With
# the conditions gone every arc stays, as in the functional mode, where none
# of them is decided.
proc read_without_gate_conditions {source target} {
  set input [open $source r]
  set output [open $target w]
  set in_gate 0
  set in_gate_output 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^)"]+)} $line -> cell]} {
      set in_gate [string match ICG* $cell]
      set in_gate_output 0
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^)"]+)} $line -> pin]} {
      set in_gate_output [expr {$in_gate && $pin eq "GCLK"}]
    }
    if {$in_gate_output && [regexp {^\s*(when|sdf_cond)\s*:} $line]} {
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  read_liberty $target
}

# standard cells and SRAMs of one corner
proc read_corner_libraries {platform corner folder} {
  set release {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
  foreach vt {LVT RVT SLVT} {
    dict for {group date} $release {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    read_without_gate_conditions $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      $folder/asap7sc7p5t_SEQ_${vt}_${corner}.lib
  }
  # The SRAMs have a typical view only, which the constraints derate by 10%.
  foreach macro {fakeram_256x64 fakeram_256x128} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

# Drivers with loads but without parasitics, or lines of the report that are
# not understood, one text each.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set problems {}
  set unannotated {}
  set sections {}
  set section ""
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
      lappend sections $section
    } elseif {[regexp {^ (\S.*)$} $line -> name] && $section eq "unannotated"} {
      # a driver whose net has no load has nothing to annotate
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $name]
      }
      if {$pin eq "" || [llength [get_fanout -from $pin -pin_levels 1 -flat]] > 1} {
        lappend unannotated $name
      }
    } elseif {[regexp {^ (\S.*)$} $line -> name] && $section eq "partially unannotated"} {
      lappend unannotated $name
    } elseif {[regexp {^  \S} $line] && $section eq "partially unannotated"} {
      continue
    } elseif {$line ne ""} {
      lappend problems "parasitics: unread line of the annotation report: $line"
    }
  }
  if {$sections ne {unannotated {partially unannotated}}} {
    lappend problems "parasitics: the annotation report has no count of unannotated drivers"
  }
  if {[llength $unannotated]} {
    lappend problems "parasitics: [llength $unannotated] drivers with loads lack parasitics: [lrange $unannotated 0 4]"
  }
  return $problems
}

# interfaces between the levels
# Each is named by the partition pins that its paths cross, on the driving side
# and on the receiving side (instances, direction, pin names); an empty side
# is the top's own logic or ports. Every data pin of a partition belongs to
# exactly one interface.
set interfaces {
  {PHY ports to lanes} {} {u_lane? input {phy_symbol* phy_valid}}
  {lane to hub} {u_lane? output {bank_rdata* lane_field* lane_marker lane_realign}} {u_hub input {lane?_* bank?_rdata*}}
  {hub to lane} {u_hub output {bank?_wake bank?_req bank?_write bank?_addr* bank?_wdata*}} {u_lane? input bank_*}
  {reset, top to partitions} {} {{u_lane? u_hub} input core_reset}
  {register bus, top to lane} {} {u_lane? input {reg_* snapshot}}
  {register bus, lane to top} {u_lane? output reg_*} {}
  {register bus, top to hub} {} {u_hub input reg_*}
  {register bus, hub to top} {u_hub output reg_*} {}
  {lane trigger to top} {u_lane? output lane_trigger} {}
  {timebase, trigger and ready, top to hub} {} {u_hub input {timebase* trigger_in readout_ready}}
  {readout, hub to top} {u_hub output readout_*} {}
  {scan in, top to partitions} {} {{u_lane? u_hub} input scan_in*}
  {scan out, partitions to top} {{u_lane? u_hub} output scan_out*} {}
}

proc interface_pins {side} {
  if {![llength $side]} {
    return {}
  }
  lassign $side instances direction names
  set pins {}
  foreach instance $instances {
    foreach name $names {
      lappend pins {*}[get_pins -quiet -filter "direction == $direction" $instance/$name]
    }
  }
  return $pins
}

# The worst setup and hold slack of every interface, with the ends of each
# worst path, written one interface a line. Returns the problems found.
proc write_interface_slacks {file_name} {
  set problems {}
  set claimed {}
  set rows {}
  foreach {name driving receiving} $::interfaces {
    # Paths are searched through one side only. Where one partition drives
    # another directly, both pins lie on one wire, and a search through both
    # finds no path in the flat netlist.
    set through {}
    foreach side [list $driving $receiving] {
      set pins [interface_pins $side]
      if {[llength $side] && ![llength $pins]} {
        lappend problems "interfaces: $name matches no pin of [lindex $side 0]"
      }
      foreach pin $pins {
        dict lappend claimed [get_full_name $pin] $name
      }
      if {[llength $pins] && ![llength $through]} {
        set through $pins
      }
    }
    set row [list $name]
    foreach side {max min} {
      set ends [find_timing_paths -through $through -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} {
        lappend problems "interfaces: no [expr {$side eq "max" ? "setup" : "hold"}] path in $name"
        lappend row - - -
        continue
      }
      set worst [worst_end $ends]
      # path ends last only until the next search
      set start [get_full_name [[[$worst path] start_path] pin]]
      lappend row [format %.1f [expr {[$worst slack] * 1e12}]] $start [get_full_name [$worst pin]]
    }
    lappend rows $row
  }

  # pins that no interface or more than one names
  # The clock and the scan enable cross every boundary and carry no data path,
  # and the supply pins of the timing views are left unconnected.
  foreach instance {u_lane0 u_lane1 u_lane2 u_lane3 u_hub} {
    foreach pin [get_pins -quiet $instance/*] {
      set pin_name [get_full_name $pin]
      if {[regexp {/(core_clk|scan_en)$} $pin_name] || [get_nets -quiet -of_objects $pin] in {{} NULL}} {
        continue
      }
      if {![dict exists $claimed $pin_name]} {
        lappend problems "interfaces: $pin_name belongs to no interface"
      } elseif {[llength [dict get $claimed $pin_name]] > 1} {
        lappend problems "interfaces: $pin_name belongs to [join [dict get $claimed $pin_name] { and }]"
      }
    }
  }

  set file [open $file_name w]
  foreach row $rows {
    puts $file [join $row "\t"]
  }
  foreach problem $problems {
    puts $file "FAIL $problem"
  }
  close $file
  return $problems
}

proc worst_end {ends} {
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}
