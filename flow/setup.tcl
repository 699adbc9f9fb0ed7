source $::env(FLOW_DIR)/platform.tcl

set_thread_count $::env(THREADS)

set level $::env(LEVEL)
set design $::env(DESIGN)
set out $::env(OUT_DIR)

# physical views
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $::env(SRAMS) {
  read_lef $platform/lef/$macro.lef
}
foreach lef $::env(PARTITION_LEFS) {
  read_lef $lef
}

# timing views
source $platform/liberty_suppressions.tcl
foreach lib [lsort -unique [concat [cell_libraries SS] $icg_lib]] {
  read_liberty $lib
}
foreach macro $::env(SRAMS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach lib $::env(PARTITION_LIBS) {
  read_liberty $lib
}

# Every stage reads the constraints afresh once its design is loaded.
proc read_constraints {} {
  read_sdc $::env(SDC)
  source $::platform/setRC.tcl
  set_dont_use [get_lib_cells $::env(DONT_USE)]
}
