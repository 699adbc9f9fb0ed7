set pin_length 0.5
set pin_layer(north) M5
set pin_layer(south) M5
set pin_layer(east) M6
set pin_layer(west) M6

source $::env(FLOW_DIR)/grid.tcl

# Intervals (um) along an edge that the supply straps on the pin layer cross,
# widened by a keep-out.
proc strap_intervals {side} {
  set layer $::pin_layer($side)
  set grid_straps $::straps($::grid_kind)
  if {![dict exists $grid_straps $layer]} {
    return {}
  }
  lassign [dict get $grid_straps $layer] width spacing pitch offset
  set core [$::block getCoreArea]
  if {$side in {north south}} {
    set origin [expr {double([$core xMin]) / $::dbu}]
    set end [expr {double([$core xMax]) / $::dbu}]
  } else {
    set origin [expr {double([$core yMin]) / $::dbu}]
    set end [expr {double([$core yMax]) / $::dbu}]
  }
  set keep_out 0.15
  set intervals {}
  for {set center [expr {$origin + $offset}]} {$center < $end} {set center [expr {$center + $pitch}]} {
    lappend intervals [list [expr {$center - $width / 2 - $keep_out}] [expr {$center + 1.5 * $width + $spacing + $keep_out}]]
  }
  return $intervals
}

# Coordinates of the routing tracks of the edge's pin layer between low and
# high (um, along the edge), clear of supply straps.
proc edge_tracks {side low high} {
  set tech [[ord::get_db] getTech]
  set grid [$::block findTrackGrid [$tech findLayer $::pin_layer($side)]]
  if {$side in {north south}} {
    set coordinates [$grid getGridX]
  } else {
    set coordinates [$grid getGridY]
  }
  set blocked [strap_intervals $side]
  set found {}
  foreach coordinate $coordinates {
    set position [expr {double($coordinate) / $::dbu}]
    if {$position < $low || $position > $high} {
      continue
    }
    set free 1
    foreach interval $blocked {
      if {$position >= [lindex $interval 0] && $position <= [lindex $interval 1]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend found $position
    }
  }
  return $found
}

# Pins in the given order from low to high along one die edge, spread evenly
# over the tracks between low and high.
proc place_pin_row {side pins low high} {
  set tracks [edge_tracks $side $low $high]
  set count [llength $pins]
  if {$count > [llength $tracks]} {
    error "$count pins do not fit on the $side edge between $low and $high um"
  }
  set die [$::block getDieArea]
  set layer $::pin_layer($side)
  set width [expr {double([[[[ord::get_db] getTech] findLayer $layer] getWidth]) / $::dbu}]
  set step [expr {double([llength $tracks]) / $count}]
  set index 0
  foreach pin $pins {
    set position [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
    set half [expr {$::pin_length / 2}]
    switch $side {
      north {
        set location [list $position [expr {double([$die yMax]) / $::dbu - $half}]]
        set size [list $width $::pin_length]
      }
      south {
        set location [list $position [expr {double([$die yMin]) / $::dbu + $half}]]
        set size [list $width $::pin_length]
      }
      east {
        set location [list [expr {double([$die xMax]) / $::dbu - $half}] $position]
        set size [list $::pin_length $width]
      }
      west {
        set location [list [expr {double([$die xMin]) / $::dbu + $half}] $position]
        set size [list $::pin_length $width]
      }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Port names of a bus, least significant bit first.
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# The lane's bank port on its hub-facing edge, from the low end of the span to
# the high end. The hub uses the same list, so its pins face the lane's.
proc lane_bank_ports {} {
  return [list \
    [bus bank_wdata 64] \
    [concat [bus bank_addr 10] bank_req bank_write bank_wake [bus bank_rdata 64]]]
}

# Spans (um from the lane's south edge) of the two bank groups, below and above
# the clock pin in the middle of the hub-facing edge.
proc lane_bank_spans {} {
  set middle [expr {$::lane_height / 2}]
  set gap 1.0
  return [list \
    [list $::channel_width [expr {$middle - $gap}]] \
    [list [expr {$middle + $gap}] [expr {$::lane_height - $::lane_band}]]]
}

# Every port must have been given a place by the level's floorplan.
proc check_pins_placed {} {
  set missing {}
  foreach term [$::block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    if {![llength [$term getBPins]]} {
      lappend missing [$term getName]
    }
  }
  if {[llength $missing]} {
    error "ports without a pin place: $missing"
  }
}

# Scan enable, then each chain's input beside its output.
proc scan_pins {count} {
  set pins scan_en
  for {set i 0} {$i < $count} {incr i} {
    lappend pins "scan_in\[$i\]" "scan_out\[$i\]"
  }
  return $pins
}
