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
