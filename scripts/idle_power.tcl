set root [file normalize [file join [file dirname [info script]] ..]]
set platform /opt/orfs/flow/platforms/asap7
set out $::env(OUT_DIR)
file mkdir $out

suppress_msg 1212

# typical libraries, as the sign-off power check uses
set release {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {LVT RVT SLVT} {
  dict for {group date} $release {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_${date}.lib*] 0]
  }
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# netlists and parasitics, the top's first so that the port nets join
foreach level {lane hub top} {
  read_verilog $::env(NETLIST_[string toupper $level])
}
link_design bert_top
read_spef $::env(SPEF_TOP)
foreach instance {u_lane0 u_lane1 u_lane2 u_lane3} {
  read_spef -path $instance $::env(SPEF_LANE)
}
read_spef -path u_hub $::env(SPEF_HUB)

set ::clock_tree_built 1
read_sdc $root/constraints/bert_top.func.sdc
set_propagated_clock [all_clocks]

# activity of the window
read_vcd -scope $::env(SCOPE) $::env(ACTIVITY)
report_activity_annotation > $out/annotation.txt
set file [open $out/annotation.txt r]
set pins 0
set annotated 0
while {[gets $file line] >= 0} {
  if {[regexp {^(\S+)\s+(\d+)$} $line -> source count]} {
    incr pins $count
    if {$source eq "vcd"} {
      incr annotated $count
    }
  } elseif {$line ne ""} {
    error "unread line of the activity annotation report: $line"
  }
}
close $file
if {!$pins} {
  error "the activity annotation report counts no pins"
}
set percent [expr {100.0 * $annotated / $pins}]

# power by group
report_power -digits 6 > $out/power.txt
set file [open $out/power.txt r]
set groups {}
while {[gets $file line] >= 0} {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    dict set groups $group [list $internal $switching $leakage $total]
  }
}
close $file
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![dict exists $groups $group]} {
    error "report_power has no $group row, see $out/power.txt"
  }
}
set total [lindex [dict get $groups Total] 3]
set macro [lindex [dict get $groups Macro] 3]
set cells [expr {$total - $macro}]
puts [format "POWER cells %.6f mW macros %.6f mW total %.6f mW annotated %s of %s pins (%.1f%%)" \
  [expr {$cells * 1e3}] [expr {$macro * 1e3}] [expr {$total * 1e3}] $annotated $pins $percent]

# breakdown by level and by part of the clock network
# A register or tree buffer counts as gated when a clock gate lies between
# it and the clock root.
proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  return [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
}
set ::gated {}
proc behind_gate {cell} {
  set chain {}
  set result 0
  while {1} {
    set name [get_full_name $cell]
    if {[dict exists $::gated $name]} {
      set result [dict get $::gated $name]
      break
    }
    lappend chain $name
    set input [lindex [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock"] 0]
    if {$input eq ""} {
      set input [lindex [get_pins -quiet -of_objects $cell -filter "direction == input"] 0]
    }
    set driver [driver_of $input]
    if {$driver eq ""} {
      break
    }
    if {[string match ICG* [get_property $driver ref_name]]} {
      set result 1
      break
    }
    set cell $driver
  }
  foreach name $chain {
    dict set ::gated $name $result
  }
  return $result
}
proc part_of {cell master} {
  set name [get_full_name $cell]
  set leaf [lindex [split $name /] end]
  if {[string match fakeram* $master]} {
    return sram
  }
  if {[string match ICG* $master]} {
    return [expr {[behind_gate $cell] ? "clock gates, gated" : "clock gates, ungated"}]
  }
  if {[regexp {^(SDF|DFF|DLL|DHL)} $master]} {
    set clock [lindex [get_pins -quiet -of_objects $cell -filter "name == CLK"] 0]
    set driver [driver_of $clock]
    if {$driver ne "" && ([string match ICG* [get_property $driver ref_name]] || [behind_gate $driver])} {
      return "registers, gated"
    }
    return "registers, ungated"
  }
  if {[regexp {^(clkbuf_|clkload|delaybuf_|sram_clock_|partition_clock_|core_clk_|axi_clk_|u_\w+_clock)} $leaf]} {
    return [expr {[behind_gate $cell] ? "clock buffers, gated" : "clock buffers, ungated"}]
  }
  if {[regexp {^hold} $leaf] || [string match HB* $master]} {
    return "hold buffers"
  }
  return logic
}
set leaf_cells {}
foreach cell [get_cells -hierarchical *] {
  if {[$cell is_leaf]} {
    lappend leaf_cells $cell
  }
}
report_power -instances $leaf_cells -digits 9 > $out/instances.txt
set file [open $out/instances.txt r]
set breakdown {}
set counted 0
while {[gets $file line] >= 0} {
  if {![regexp {^\s*([-+0-9.e]+)\s+([-+0-9.e]+)\s+([-+0-9.e]+)\s+([-+0-9.e]+)\s+(\S+)\s*$} $line -> internal switching leakage power name]} {
    continue
  }
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  set level [expr {[regexp {^(u_lane[0-3]|u_hub)/} $name -> prefix] ? ([string match u_lane* $prefix] ? "lanes" : "hub") : "top"}]
  set key "$level|[part_of $cell $master]"
  dict set breakdown $key [expr {[dict exists $breakdown $key] ? [dict get $breakdown $key] + $power : $power}]
  incr counted
}
close $file
if {!$counted} {
  error "no instance line could be read from $out/instances.txt"
}
set report [open $out/breakdown.txt w]
foreach key [lsort [dict keys $breakdown]] {
  lassign [split $key |] level part
  puts $report [format "BREAKDOWN %-6s %-24s %10.4f mW" $level $part [expr {1e3 * [dict get $breakdown $key]}]]
}
close $report
puts "BREAKDOWN $counted instances in $out/breakdown.txt"
