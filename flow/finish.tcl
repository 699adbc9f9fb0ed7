source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/netlist_names.tcl

read_db $::env(IN_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints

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
