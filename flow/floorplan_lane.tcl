# outline
set srams [macros_of fakeram_256x64]
lassign [master_size fakeram_256x64] sram_width sram_height
# The pin channel leaves rows of 14 um between the halos, the shortest that
# still take a tap between their end caps.
set pin_channel [snap_sites [expr {14.0 + 2 * $macro_halo}]]
set area [expr {[cell_area] + [llength $srams] * $sram_width * $sram_height}]
set core_height [expr {$lane_height - 2 * $core_margin}]
set core_width [snap_sites [expr {$area / ($::env(UTILIZATION) * $core_height)}]]
init_outline $core_width $core_height
set width [expr {$core_width + 2 * $core_margin}]
set height $lane_height

# bank SRAMs
# Two columns of two stand against the hub-facing east edge. The west column
# is mirrored so both columns turn their pin edges to the channel between them.
# The columns sit on the M4 track pitch, so every SRAM pin is on a track.
if {[llength $srams] != 4} {
  error "expected four fakeram_256x64 in bert_lane, found [llength $srams]"
}
set east_column [expr {$width - $core_margin - $sram_width}]
set west_column [expr {$east_column - $pin_channel - $sram_width}]
# Abutted SRAMs put the upper one's lowest pin against the lower one's top
# edge, where the router left M4 spacing markers, so the upper row stands
# 0.96 um (20 M4 pitches) higher.
set bottom [align_up $core_margin 0.048]
set upper [expr {$bottom + $sram_height + 0.96}]
place_macro_at [lindex $srams 0] $west_column $bottom MY
place_macro_at [lindex $srams 1] $west_column $upper MY
place_macro_at [lindex $srams 2] $east_column $bottom R0
place_macro_at [lindex $srams 3] $east_column $upper R0

# pins on the hub-facing edge
set middle [expr {$height / 2}]
place_pin_row east core_clk [expr {$middle - 1.0}] [expr {$middle + 1.0}]
foreach ports [lane_bank_ports] span [lane_bank_spans] {
  place_pin_row east $ports {*}$span
}

# pins on the north edge: PHY word at the west end, field and event toward the hub
set logic_width $west_column
place_pin_row north [concat [bus phy_symbol 10] phy_valid] 1.0 [expr {0.25 * $logic_width}]
place_pin_row north [concat core_reset snapshot reg_req reg_write [bus reg_addr 8] [bus reg_wdata 32] [bus reg_rdata 32] reg_ack] \
  [expr {0.3 * $logic_width}] [expr {$logic_width - 1.0}]
place_pin_row north [concat lane_trigger lane_realign lane_marker lane_field_valid [bus lane_field 16]] \
  $west_column [expr {$width - 1.0}]

# scan pins on the south edge
place_pin_row south [scan_pins 16] 1.0 [expr {$logic_width - 1.0}]
