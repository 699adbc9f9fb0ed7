source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/netlist_names.tcl

read_db $::env(IN_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints

# cells with no signal pin connected
# A repair that stops part-way can leave a cell that it was taking out with
# none of its signal pins on a net: on run r24's hub the ECO's setup repair
# stopped with GRT-0703 while it removed the hold buffer hold3056, whose loads
# it had already moved to the buffer's input net, and sign-off's structure
# check read hold3056.A undriven. Such a cell has no wire and drives nothing,
# so it is deleted and a filler takes its place.
set unconnected {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set signal 0
  set connected 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    incr signal
    if {[$iterm getNet] ne "NULL"} {
      incr connected
    }
  }
  if {$signal && !$connected} {
    lappend unconnected $inst
  }
}
foreach inst $unconnected {
  puts "finish: [$inst getName] ([[$inst getMaster] getName]) has no signal pin on a net and is deleted"
  odb::dbInst_destroy $inst
}
puts "finish: [llength $unconnected] cells with no signal pin on a net deleted"

# setup on the routed database
# The whole reroute takes every net again from its guides, so a path that the
# ECO left alone can come out slower: the hub's trial of r14 read -4.1 ps at
# SS on u_regs.addr_q[7] to reg_rdata[12], an RVT INVx2 driving 18.4 fF.
# Cells of the same function and size have the same layout in each threshold
# flavour, so a cell on a path under the margin takes the SLVT flavour without
# any new wire. A register, a delay cell, a hold buffer, and a cell on a path
# whose hold slack is under 15 ps keep theirs, since the faster cell also
# shortens the hold paths through it.
set spef [file rootname $::env(IN_DB)].spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
proc hold_through {cell} {
  set worst ""
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set path [lindex [find_timing_paths -path_delay min -through $pin] 0]
    if {$path eq ""} {
      continue
    }
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set barred [lsort -unique [lmap cell [get_lib_cells $::env(DONT_USE)] {get_name $cell}]]
set setup_margin 5.0
set swapped_total 0
for {set round 1} {$round <= 4} {incr round} {
  set cells {}
  foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![$pin is_top_level_port]} {
        set cell [get_cells -of_objects $pin]
        dict set cells [get_full_name $cell] $cell
      }
    }
  }
  set swapped 0
  dict for {name cell} $cells {
    set inst [$block findInst [string map {"[" "\\[" "]" "\\]"} $name]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [regexp {^hold} $name]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(\w+)_ASAP7_75t_(R|L)$} $master -> stem vt] || [regexp {^(HB|DFF|SDF|DHL|DLL|ICG|ASYNC)} $stem]} {
      continue
    }
    set faster [[ord::get_db] findMaster ${stem}_ASAP7_75t_SL]
    if {$faster eq "NULL" || [lsearch -exact $barred [$faster getName]] >= 0} {
      continue
    }
    set hold [hold_through $cell]
    if {$hold ne "" && $hold < 15.0} {
      continue
    }
    $inst swapMaster $faster
    puts "finish: $name from $master to [$faster getName] for setup"
    incr swapped
  }
  incr swapped_total $swapped
  if {!$swapped} {
    break
  }
}
puts "finish: $swapped_total cells took the SLVT flavour for setup"

# slew on the routed database
# The ECO repairs slew 3% under the limit, but the whole reroute after it
# takes every net again from its guides: on run r24's hub sign-off read
# 320.5 ps at SS at _16290_/A against 320 ps, on a net driven by an RVT
# AO21x1 over a long wire. The driver of a net whose worst load reads over
# 97% of the limit takes the SLVT flavour, whose stronger drive has the same
# layout and needs no new wire, unless the hold slack through it is under
# 15 ps. A net that no swap mends is named, and sign-off judges it.
set slew_limit [sta::max_slew_check_limit]
if {!([string is double -strict $slew_limit] && $slew_limit > 50.0 && $slew_limit < 1000.0)} {
  error "finish: the timer gives no slew limit in ps ($slew_limit)"
}
set slew_margin [expr {0.97 * $slew_limit}]
set slew_swapped 0
foreach net [get_nets -hierarchical *] {
  set worst 0.0
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $load slew_max])}]
  }
  if {$worst <= $slew_margin} {
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set mended 0
  if {[llength $driver] == 1} {
    set cell [get_cells -of_objects $driver]
    set inst [$block findInst [get_full_name $cell]]
    set master [[$inst getMaster] getName]
    if {[regexp {^(\w+)_ASAP7_75t_(R|L)$} $master -> stem vt] && ![regexp {^(HB|DFF|SDF|DHL|DLL|ICG|ASYNC)} $stem]} {
      set faster [[ord::get_db] findMaster ${stem}_ASAP7_75t_SL]
      set hold [hold_through $cell]
      if {$faster ne "NULL" && [lsearch -exact $barred [$faster getName]] < 0 && ($hold eq "" || $hold >= 15.0)} {
        $inst swapMaster $faster
        set mended 1
        incr slew_swapped
        puts [format "finish: %s from %s to %s for slew %.1f ps on net %s" \
          [get_full_name $cell] $master [$faster getName] $worst [get_full_name $net]]
      }
    }
  }
  if {!$mended} {
    puts [format "finish: net %s reads %.1f ps of slew, over %.1f ps, and no swap mends it" \
      [get_full_name $net] $worst $slew_margin]
  }
}
puts "finish: $slew_swapped drivers took the SLVT flavour for slew"

# filler cells
# Fillers carry only the rails, so they go in after routing. A gap takes the
# flavour of its neighbours, so every flavour in use is offered.
filler_placement -prefix FILLER_ [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
check_placement -verbose
global_connect

# Repairs name their nets apart from their cells, so this finds nothing unless
# an earlier stage was skipped.
set renamed [rename_clashing_nets $block]
puts "finish: $renamed nets renamed"

write_db $out/final.odb
write_def $out/final.def

# netlist without the physical-only cells
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $out/final.v
write_sdc -no_timestamp $out/final.sdc

extract_corners $out/final.spef
stage_reports final

# rows left unfilled
set covered {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    dict incr covered [[$inst getBBox] yMin] [[$inst getBBox] getDX]
  }
}
set empty {}
set site_width 0
foreach row [$block getRows] {
  dict incr empty [[$row getBBox] yMin] [[$row getBBox] dx]
  set site_width [[$row getSite] getWidth]
}
set empty_sites 0
dict for {y width} $empty {
  set filled [expr {[dict exists $covered $y] ? [dict get $covered $y] : 0}]
  incr empty_sites [expr {($width - $filled) / $site_width}]
}
puts "finish: $empty_sites row sites left empty"
