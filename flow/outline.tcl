set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054

# channels between partitions and margins at the die edge
# The top's horizontal routes cross the partitions only in the margins and the
# channel between the lane rows, so the margins are wider than the channels.
set channel_width 6.0
set margin_width 10.0

# The core stands one row inside the die, so the outer rails are fully inside
# the die and get their vias.
set core_margin 0.27

proc snap_rows {length} {
  return [expr {ceil($length / $::row_height - 1e-6) * $::row_height}]
}

proc snap_sites {length} {
  return [expr {ceil($length / $::site_width - 1e-6) * $::site_width}]
}

# The smallest position at or above value that lies offset past a multiple of
# pitch, to put macro pins on routing tracks.
proc align_up {value pitch {offset 0.0}} {
  set steps [expr {ceil(($value - $offset) / $pitch - 1e-6)}]
  return [expr {round(($offset + $steps * $pitch) * 1000) / 1000.0}]
}

proc init_outline {core_width core_height} {
  set m $::core_margin
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $m}] [expr {$core_height + 2 * $m}]] \
    -core_area [list $m $m [expr {$core_width + $m}] [expr {$core_height + $m}]]
  source $::platform/openRoad/make_tracks.tcl
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}

# Flops are counted at the size of their scan twin, because the swap follows
# the floorplan and the utilization target holds for the scan netlist.
proc cell_area {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {[regexp {^DFFHQNx1_ASAP7_75t_(\w+)$} $name -> vt]} {
      set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$vt]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
  }
  return $area
}

proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc place_macro_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# the lane is two SRAMs tall with a band of logic rows along its north edge
set lane_band 9.9
set lane_height [expr {[snap_rows [expr {2 * [lindex [master_size fakeram_256x64] 1] + $lane_band}]] + 2 * $core_margin}]
