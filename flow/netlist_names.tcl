# A net that carries an instance's name is illegal in the written Verilog.
# The scan enable tree names its buffers and their nets alike, so such a net
# takes the suffix _net.
proc rename_clashing_nets {block} {
  set instances {}
  foreach inst [$block getInsts] {
    dict set instances [$inst getName] 1
  }
  set renamed 0
  foreach net [$block getNets] {
    if {[dict exists $instances [$net getName]]} {
      $net rename [$net getName]_net
      incr renamed
    }
  }
  return $renamed
}

# A net that carries a port's name but is not the port's net is written as a
# second driver of the port. Scan stitching leaves the tie cells of the RTL's
# idle scan outputs on such nets, where they drive nothing, so both go.
proc remove_stale_port_nets {block} {
  set removed 0
  foreach term [$block getBTerms] {
    set net [$block findNet [$term getName]]
    if {$net eq "NULL" || $net eq [$term getNet]} {
      continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]]} {
      error "[$net getName] is not the net of port [$term getName] but has loads"
    }
    foreach inst $drivers {
      set used 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $net
    incr removed
  }
  return $removed
}
