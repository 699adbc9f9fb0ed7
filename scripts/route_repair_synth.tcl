# Synthesis of the route repair case (tests/cases/route_repair_case.v) to the
# flow's cells at SS, for scripts/route_repair_test.sh.
yosys -import
source $::env(FLOW_DIR)/platform.tcl
set cell_libs [cell_libraries SS]
foreach lib $cell_libs {
  read_liberty -lib $lib
}
set liberty_args [concat {*}[lmap lib $cell_libs {list -liberty $lib}]]
set dont_use [concat {*}[lmap pattern $::env(DONT_USE) {list -dont_use $pattern}]]
read_verilog $::env(CASE_RTL)
synth -top route_repair_case -flatten
dfflibmap -liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flop_vt}_SS_nldm_220123.lib {*}$dont_use
opt
setundef -zero
abc -D 300 {*}$liberty_args {*}$dont_use
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_$flop_suffix H -locell TIELOx1_ASAP7_75t_$flop_suffix L
check -assert -mapped
write_verilog -noattr -noexpr $::env(WORK)/case.v
