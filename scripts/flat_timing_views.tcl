source [file join [file dirname [info script]] .. flow netlist_names.tcl]

set platform /opt/orfs/flow/platforms/asap7
set out $::env(OUT_DIR)
file mkdir $out

read_db $::env(IN_DB)
set block [ord::get_db_block]

# netlist names as the final flow writes them
puts "flat views: [remove_stale_port_nets $block] stale port nets removed, [rename_clashing_nets $block] nets renamed"

# slow libraries, for the pin capacitances of the estimate
set release {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {LVT RVT SLVT} {
  dict for {group date} $release {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib*] 0]
  }
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# wires estimated from the placement, clock wires on M5 as in the flow
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $out/[$block getName].spef
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/[$block getName].v
