read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set case $::env(CASE)

proc first_sram {} {
  foreach inst [$::block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "no SRAM in [$::block getName]"
}

# The flop n stages down the chain from a scan_in port, through any
# buffers and inverters between the stages.
proc chain_flop {port count} {
  set net [[$::block findBTerm $port] getNet]
  for {set i 0} {$i <= $count} {incr i} {
    set flop ""
    for {set depth 0} {$flop eq "" && $depth < 16} {incr depth} {
      set next ""
      foreach term [$net getITerms] {
        set pin [[$term getMTerm] getName]
        set master [[[$term getInst] getMaster] getName]
        if {$pin eq "SI"} {
          set flop [$term getInst]
        } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master]} {
          set next [[[$term getInst] findITerm Y] getNet]
        }
      }
      if {$flop eq "" && $next eq ""} {
        error "no SI load on [$net getName]"
      }
      if {$flop eq ""} {
        set net $next
      }
    }
    set net [[$flop findITerm QN] getNet]
  }
  return $flop
}

switch $case {
  sram_orientation {
    # the macro turns in place, so only its pin edge changes
    set sram [first_sram]
    set before [$sram getBBox]
    set x [$before xMin]
    set y [$before yMin]
    $sram setPlacementStatus PLACED
    $sram setOrient [expr {[$sram getOrient] eq "R0" ? "MY" : "R0"}]
    set after [$sram getBBox]
    lassign [$sram getLocation] origin_x origin_y
    $sram setLocation [expr {$origin_x + $x - [$after xMin]}] [expr {$origin_y + $y - [$after yMin]}]
    $sram setPlacementStatus FIRM
  }
  pin_edge {
    set pin [expr {[$block findBTerm phy_valid] ne "NULL" ? "phy_valid" : "trigger_in"}]
    place_pin -pin_name $pin -layer M5 -location [list 20.0 0.25] -pin_size {0.024 0.5} -force_to_die_boundary
  }
  clock_pin {
    set box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
    if {[$box xMax] == [$die xMax]} {
      place_pin -pin_name core_clk -layer M6 -location [list [expr {double([$die xMax]) / $dbu - 0.25}] 10.0] \
        -pin_size {0.5 0.032} -force_to_die_boundary
    } else {
      place_pin -pin_name core_clk -layer M5 -location [list 5.0 [expr {double([$die yMax]) / $dbu - 0.25}]] \
        -pin_size {0.024 0.5} -force_to_die_boundary
    }
  }
  chain_break {
    set flop [chain_flop "scan_in\[3\]" 50]
    set si [$flop findITerm SI]
    $si disconnect
    $si connect [[$flop findITerm QN] getNet]
  }
  chain_long {
    # chain 1 is hung behind chain 0, so the joined chain runs to scan_out[1]
    set head [chain_flop "scan_in\[1\]" 0]
    set tail_net [[$block findBTerm "scan_out\[0\]"] getNet]
    [$block findBTerm "scan_out\[0\]"] disconnect
    set si [$head findITerm SI]
    $si disconnect
    $si connect $tail_net
  }
  scan_enable {
    set flop [chain_flop "scan_in\[2\]" 10]
    set se [$flop findITerm SE]
    $se disconnect
    $se connect [[$flop findITerm D] getNet]
  }
  routing_layer {
    $block setMaxRoutingLayer [expr {[$block getMaxRoutingLayer] + 1}]
  }
  keep_out {
    # a short row reaching into the halo beside the first SRAM
    set sram [first_sram]
    set box [$sram getBBox]
    foreach row [$block getRows] {
      set y [[$row getBBox] yMin]
      if {$y > [$box yMin] && $y < [$box yMax]} {
        break
      }
    }
    set site [$row getSite]
    odb::dbRow_create $block ROW_KEEP_OUT $site [expr {[$box xMin] - 5 * [$site getWidth]}] $y R0 HORIZONTAL 4 [$site getWidth]
  }
  utilization {
    # a core a third wider than the flow made
    set core [$block getCoreArea]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + 4 * [$die dx] / 3}] [$die yMax]]
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMin] + 4 * [$core dx] / 3}] [$core yMax]]
  }
  default {
    error "unknown case $case"
  }
}

write_db $::env(OUT_DB)
puts "corrupted [$block getName]: $case"
