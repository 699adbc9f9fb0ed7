source $::env(FLOW_DIR)/setup.tcl

read_db $::env(IN_DB)
set block [ord::get_db_block]
source $::env(FLOW_DIR)/grid.tcl

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

if {$level ne "top"} {
  # partition grid
  # Rails on M1 and M2 follow the rows, M5 and M6 straps 20 rows apart carry
  # the supply, and the M6 straps are the partition's supply pins.
  define_pdn_grid -name partition -voltage_domains Core -pins M6
  add_pdn_stripe -grid partition -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid partition -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  foreach {layer strap} $straps(partition) {
    lassign $strap width spacing pitch offset
    add_pdn_stripe -grid partition -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset -extend_to_boundary
  }
  add_pdn_connect -grid partition -layers {M1 M2}
  add_pdn_connect -grid partition -layers {M2 M5}
  add_pdn_connect -grid partition -layers {M5 M6}

  # SRAM rails on M4, reached from the M5 straps that cross them
  define_pdn_grid -name sram -voltage_domains Core -macro -cells $::env(SRAMS) -halo {1.08 1.08 1.08 1.08}
  add_pdn_connect -grid sram -layers {M4 M5}
} else {
  source $::env(FLOW_DIR)/pdn_top.tcl
}

pdngen

# checks
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set unconnected {}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  error "supply pins without a net: [lrange $unconnected 0 20]"
}

write_db $out/pdn.odb
