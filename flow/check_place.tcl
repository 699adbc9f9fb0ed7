source $::env(FLOW_DIR)/setup.tcl

read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# constraints that match nothing
tee -quiet -variable messages {read_constraints}
foreach line [split $messages "\n"] {
  if {[regexp {WARNING STA-\d+\].*not found} $line]} {
    lappend failures "constraint: $line"
  }
}

# unconstrained endpoints
tee -quiet -variable messages {check_setup -verbose -unconstrained_endpoints}
if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $messages -> count] && $count > 0} {
  lappend failures "timing: $count unconstrained endpoints"
  puts $messages
}

# macros: placed and fixed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps $other_name"
    }
  }
  lappend macros [list $name $box]
}

# supply pins
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      lappend failures "supply: [$inst getName]/[[$term getMTerm] getName] is not on a supply net"
    }
  }
}
# The grid is traced to the fixed instances (macros and taps) only, since
# cells after global placement are not yet on their rows.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply: $net: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "[llength $failures] placement checks failed"
}
puts "placement checks passed: [llength $macros] macros"
