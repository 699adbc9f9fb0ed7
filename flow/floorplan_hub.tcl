# outline
# The hub is as tall as two lanes and the channel between them, so each
# quadrant of its side edges faces one lane's bank.
set srams [macros_of fakeram_256x128]
lassign [master_size fakeram_256x128] sram_width sram_height
set height [expr {2 * $lane_height + $channel_width}]
set area [expr {[cell_area] + [llength $srams] * $sram_width * $sram_height}]
set core_height [expr {$height - 2 * $core_margin}]
set core_width [snap_sites [expr {$area / ($::env(UTILIZATION) * $core_height)}]]
init_outline $core_width $core_height
set width [expr {$core_width + 2 * $core_margin}]

# event log SRAM
# It stands in the south-east corner with its pins facing the logic, so the
# readout pins in the middle of the east edge and the timebase pins on the
# north edge have their registers right behind them.
if {[llength $srams] != 1} {
  error "expected one fakeram_256x128 in bert_hub, found [llength $srams]"
}
place_macro_at [lindex $srams 0] [expr {$width - $core_margin - $sram_width}] [align_up $core_margin 0.048] R0

# bank and field pins, one quadrant per lane
# Lanes 0 and 1 stand upright north of the channel; lanes 2 and 3 are mirrored
# about the x axis, so their pin order runs the other way.
proc hub_lane_pins {side lane} {
  set upright [expr {$lane < 2}]
  set offset [expr {$upright ? $::lane_height + $::channel_width : 0.0}]
  foreach ports [lane_bank_ports] span [lane_bank_spans] {
    set names [lmap port $ports {regsub {^bank_} $port "bank${lane}_"}]
    lassign $span low high
    if {$upright} {
      place_pin_row $side $names [expr {$offset + $low}] [expr {$offset + $high}]
    } else {
      place_pin_row $side [lreverse $names] [expr {$::lane_height - $high}] [expr {$::lane_height - $low}]
    }
  }
  set field [concat lane${lane}_realign lane${lane}_marker lane${lane}_field_valid [bus lane${lane}_field 16]]
  if {$upright} {
    place_pin_row $side $field [expr {$::height - $::lane_band}] [expr {$::height - 0.5}]
  } else {
    place_pin_row $side [lreverse $field] 0.5 $::lane_band
  }
}
hub_lane_pins west 0
hub_lane_pins west 2
hub_lane_pins east 1
hub_lane_pins east 3

# readout toward the east channel between lanes 1 and 3
set middle [expr {$height / 2}]
set readout [concat readout_valid readout_last readout_ready [bus readout_data 64]]
place_pin_row east $readout [expr {$lane_height - $channel_width}] [expr {$lane_height + 2 * $channel_width}]

# clock in the middle of the north edge, register bus and timebase beside it
set center [expr {$width / 2}]
place_pin_row north core_clk [expr {$center - 1.0}] [expr {$center + 1.0}]
place_pin_row north [concat core_reset reg_req reg_write [bus reg_addr 8] [bus reg_wdata 32] [bus reg_rdata 32] reg_ack] \
  0.5 [expr {$center - 0.5}]
place_pin_row north [concat trigger_in [bus timebase 64]] [expr {$center + 0.5}] [expr {$width - 0.5}]

# scan pins on the south edge
place_pin_row south [scan_pins 24] 0.5 [expr {$width - 0.5}]
