# The route repair case in two sessions, as the flow's routed stages run:
# STEP=route places and routes the case's netlist and writes its database;
# STEP=repair reads that database afresh, starts an incremental global route
# and runs the setup repair that flow/route_repair.tcl defines (or the file
# that REPAIR_SCRIPT names), then ends the incremental route. It prints
# "route repair: PASS" when the repair ran on violating paths without a stop.
source $::env(FLOW_DIR)/platform.tcl
set_thread_count 4
set work $::env(WORK)
source $platform/liberty_suppressions.tcl
foreach lib [cell_libraries SS] {
  read_liberty $lib
}
proc fail {message} {
  puts "route repair: FAIL $message"
  exit 1
}

if {$::env(STEP) eq "route"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_verilog $work/case.v
  link_design route_repair_case
  read_sdc $::env(CASE_SDC)
  set_dont_use [get_lib_cells $::env(DONT_USE)]
  initialize_floorplan -utilization 45 -aspect_ratio 1 -core_space 2 -site asap7sc7p5t
  source $platform/openRoad/make_tracks.tcl
  place_pins -hor_layers M4 -ver_layers M5
  global_placement -density 0.6
  detailed_placement
  set_routing_layers -signal M2-M7
  global_route
  detailed_route -droute_end_iter 10
  write_db $work/routed.odb
  exit
}

read_db $work/routed.odb
read_sdc $::env(CASE_SDC)
source $platform/setRC.tcl
set_dont_use [get_lib_cells $::env(DONT_USE)]
set_routing_layers -signal M2-M7
source $::env(REPAIR_SCRIPT)
est::set_parasitics_src placement
estimate_parasitics -placement
set before [sta::worst_slack_cmd max]
if {$before >= 0} {
  fail [format "the case meets its period (worst slack %.1f ps), so the repair has nothing to do" [expr {1e12 * $before}]]
}
global_route -start_incremental
if {[catch {repair_setup_on_routes 0} reason]} {
  fail "the setup repair stopped with '$reason'"
}
global_route -end_incremental
puts [format "route repair: PASS, the setup repair ran from worst slack %.1f ps without a stop" [expr {1e12 * $before}]]
