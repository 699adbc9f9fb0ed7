# Procedures that the ECO stage's sessions share: the neighbours of rerouted
# nets, and the held wires of every other net while the router runs.

# wire shapes
# The routed signal nets outside skip (a dict of names) with a wire shape,
# vias left out, for which the command prefix test returns true when given
# the shape's layer name and box (database units).
proc nets_with_shapes {block skip test} {
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set found_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $skip [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    set found 0
    set iterator [odb::dbWirePathItr]
    $iterator begin [$net getWire]
    while {!$found && [$iterator getNextPath $path]} {
      while {!$found && [$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          continue
        }
        set found [{*}$test [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    if {$found} {
      lappend found_nets [$net getName]
    }
  }
  return $found_nets
}

# Nets lose their wires and join the rerouted ones (a dict of names).
proc free_nets {block names rerouted} {
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set rerouted $name 1
  }
  return $rerouted
}

# neighbours
# A held net cannot give way, and the router does not judge every rule against
# obstructions (a corner spacing on the lane's M2). So every net with wires
# inside the global routes of the repaired nets, on the same layer, is routed
# again with them.
proc in_tile_areas {areas tile layer x1 y1 x2 y2} {
  for {set x [expr {$x1 / $tile}]} {$x <= $x2 / $tile} {incr x} {
    for {set y [expr {$y1 / $tile}]} {$y <= $y2 / $tile} {incr y} {
      if {![dict exists $areas "$layer $x $y"]} {
        continue
      }
      foreach area [dict get $areas "$layer $x $y"] {
        lassign $area ax1 ay1 ax2 ay2
        if {$x1 <= $ax2 && $x2 >= $ax1 && $y1 <= $ay2 && $y2 >= $ay1} {
          return 1
        }
      }
    }
  }
  return 0
}

proc route_neighbours {block rerouted {halo 0}} {
  set tile 2000
  set areas {}
  foreach name [dict keys $rerouted] {
    foreach guide [[$block findNet $name] getGuides] {
      set layer [[$guide getLayer] getName]
      set box [$guide getBox]
      set area [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
      lassign $area x1 y1 x2 y2
      for {set x [expr {$x1 / $tile}]} {$x <= $x2 / $tile} {incr x} {
        for {set y [expr {$y1 / $tile}]} {$y <= $y2 / $tile} {incr y} {
          dict lappend areas "$layer $x $y" $area
        }
      }
    }
  }
  return [nets_with_shapes $block $rerouted [list in_tile_areas $areas $tile]]
}

# The rerouted nets' neighbours lose their wires and join them; returns the
# rerouted nets and the number of neighbours.
proc free_with_neighbours {block rerouted} {
  set neighbours [route_neighbours $block $rerouted]
  return [list [free_nets $block $neighbours $rerouted] [llength $neighbours]]
}

# held wires
# The router reroutes every signal net of a database that it reads, which on
# the hub took as long as the first route and left spacing markers. While it
# runs, every net that the repair left alone is taken apart: its wires become
# obstructions, its pins are disconnected, and its own wires and guides are
# put aside, so that only the rerouted nets are routed. Held as special nets
# instead, they stopped the router as it wrote its access points (signal 11
# in dbITerm::setAccessPoint).
proc hold_wires {block rerouted} {
  set held {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $rerouted [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set obstructions {}
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {![$shape isVia]} {
          lappend obstructions [odb::dbObstruction_create $block [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          continue
        }
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          lappend obstructions [odb::dbObstruction_create $block [$box getTechLayer] \
            [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
    }
    $net clearGuides
    $wire detach
    set iterms [$net getITerms]
    foreach iterm $iterms {
      $iterm disconnect
    }
    dict set held [$net getName] [list $wire $guides $iterms $obstructions]
  }
  return $held
}

proc release_wires {block held} {
  dict for {name kept} $held {
    lassign $kept wire guides iterms obstructions
    set net [$block findNet $name]
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
    foreach iterm $iterms {
      $iterm connect $net
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
    foreach guide $guides {
      odb::dbGuide_create $net {*}$guide
    }
  }
}


# markers
proc on_markers {markers layer x1 y1 x2 y2} {
  foreach marker $markers {
    lassign $marker mlayer mx1 my1 mx2 my2
    if {$layer eq $mlayer && $x1 <= $mx2 && $x2 >= $mx1 && $y1 <= $my2 && $y2 >= $my1} {
      return 1
    }
  }
  return 0
}

# The routed signal nets at each marker of a report of the detailed router:
# those that it names, and those with a wire on its layer within margin
# (database units) of it, which were held as obstructions when it was found.
proc nets_at_markers {block report margin} {
  set markers {}
  set named {}
  set file [open $report r]
  while {[gets $file line] >= 0} {
    if {[string match "*srcs:*" $line]} {
      foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        dict set named $name 1
      }
    }
    if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      set units [[ord::get_db_tech] getDbUnitsPerMicron]
      lappend markers [list $layer [expr {round($x1 * $units) - $margin}] [expr {round($y1 * $units) - $margin}] \
        [expr {round($x2 * $units) + $margin}] [expr {round($y2 * $units) + $margin}]]
    }
  }
  close $file
  if {![llength $markers]} {
    error "eco: no marker could be read from $report"
  }
  set nets {}
  foreach name [dict keys $named] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set nets $name 1
    }
  }
  foreach name [nets_with_shapes $block $nets [list on_markers $markers]] {
    dict set nets $name 1
  }
  return [dict keys $nets]
}
