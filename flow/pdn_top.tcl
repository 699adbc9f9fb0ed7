# top grid
# Rails follow the rows in the channels, margins and east strip. M5 and M6
# straps join them where no partition stands, M7 crosses everything, and the
# M8 and M9 mesh carries the supply from the bumps.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

define_pdn_grid -name top -voltage_domains Core -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer strap} $straps(top) {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset -extend_to_boundary
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# via pitches: pdngen's default arrays break the V6 and V8 spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions, joined at their M6 supply pins by the M7 straps that cross them
define_pdn_grid -name partitions -voltage_domains Core -macro -cells {bert_lane bert_hub} -grid_over_boundary
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}
