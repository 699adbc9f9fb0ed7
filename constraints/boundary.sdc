# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM views are typical only, so their own delays carry a 10% derate
set sram_cells [get_lib_cells -quiet */fakeram_*]
if {[llength $sram_cells]} {
  set_timing_derate -cell_delay -early 0.90 $sram_cells
  set_timing_derate -cell_delay -late 1.10 $sram_cells
}

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# clock ports
# write_timing_model would count this driver into every arc of a partition's views,
# so the views are written with abstract_views set to 1
if {![info exists ::abstract_views] || !$::abstract_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports -quiet {core_clk axi_clk}]
}
