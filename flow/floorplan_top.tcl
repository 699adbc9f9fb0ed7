# partition views
lassign [master_size bert_lane] lane_width lane_view_height
lassign [master_size bert_hub] hub_width hub_height
if {abs($hub_height - (2 * $lane_view_height + $channel_width)) > 0.01} {
  error "bert_hub is $hub_height um tall, not two lanes and a channel"
}

# outline
# The lanes stand two by two west and east of the hub, the top's own logic
# in a strip along the east edge, sized from its cells. The strip widens when
# needed to keep the die about 1.3 times as wide as it is tall.
set height [expr {$hub_height + 2 * $margin_width}]
set strip_width [snap_sites [expr {[cell_area] / ($::env(UTILIZATION) * $hub_height)}]]
set width [expr {$margin_width + 2 * $lane_width + $hub_width + 3 * $channel_width + $strip_width}]
if {$width < 1.3 * $height} {
  set strip_width [snap_sites [expr {$strip_width + 1.3 * $height - $width}]]
  set width [expr {$margin_width + 2 * $lane_width + $hub_width + 3 * $channel_width + $strip_width}]
}
set core_width [snap_sites [expr {$width - 2 * $core_margin}]]
set core_height [snap_rows [expr {$height - 2 * $core_margin}]]
init_outline $core_width $core_height
set width [expr {$core_width + 2 * $core_margin}]
set height [expr {$core_height + 2 * $core_margin}]
puts [format "top outline %.3f x %.3f um, aspect %.2f, strip %.2f um" $width $height [expr {$width / $height}] $strip_width]

# partitions
# Each lane turns its bank to the hub: lane 0 R0 north-west, lane 1 MY
# north-east, lane 2 MX south-west, lane 3 R180 south-east. Positions are
# rounded so the partitions' M5 and M6 pins fall on the top's tracks.
proc partition {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in bert_top"
  }
  return $inst
}

proc on_tracks {x y orientation master_width master_height} {
  set mirror_x [expr {$orientation in {MY R180}}]
  set mirror_y [expr {$orientation in {MX R180}}]
  set x_offset [expr {$mirror_x ? fmod(0.024 - $master_width + 48.0, 0.048) : 0.0}]
  set y_offset [expr {$mirror_y ? fmod(0.032 - $master_height + 64.0, 0.064) : 0.0}]
  return [list [align_up $x 0.048 $x_offset] [align_up $y 0.064 $y_offset]]
}

set west_x $margin_width
set hub_x [expr {$west_x + $lane_width + $channel_width}]
set east_x [expr {$hub_x + $hub_width + $channel_width}]
set south_y $margin_width
set north_y [expr {$south_y + $lane_view_height + $channel_width}]

foreach {name x y orientation master_width master_height} [list \
  u_lane0 $west_x $north_y R0 $lane_width $lane_view_height \
  u_lane1 $east_x $north_y MY $lane_width $lane_view_height \
  u_lane2 $west_x $south_y MX $lane_width $lane_view_height \
  u_lane3 $east_x $south_y R180 $lane_width $lane_view_height \
  u_hub $hub_x $south_y R0 $hub_width $hub_height] {
  place_macro_at [partition $name] {*}[on_tracks $x $y $orientation $master_width $master_height] $orientation
}
set strip_x [expr {$east_x + $lane_width + $channel_width}]

# top logic keep-out
# The top's logic stays in the east strip, so that the channels and margins
# carry only routes, port buffers and the repair and clock buffers along them.
# A soft blockage keeps the global placer out and lets those buffers in.
set core [$block getCoreArea]
set keep_out [odb::dbBlockage_create $block [$core xMin] [$core yMin] [expr {round($strip_x * $dbu)}] [$core yMax]]
$keep_out setSoft

# PHY lanes on the west edge, lane 0 northmost
# Lanes 0 and 1 take their words along the north margin, lanes 2 and 3 along
# the south margin.
proc phy_pins {lane} {
  return [concat [bus phy_lane${lane}_symbol 10] phy_lane${lane}_valid]
}
place_pin_row west [lreverse [concat [phy_pins 0] [phy_pins 1]]] [expr {$height - $margin_width}] [expr {$height - 0.5}]
place_pin_row west [lreverse [concat [phy_pins 2] [phy_pins 3]]] 0.5 $margin_width

# readout and trigger on the east edge, at the channel between lanes 1 and 3
set middle [expr {$height / 2}]
place_pin_row east [concat [bus m_axis_tdata 64] m_axis_tvalid m_axis_tlast m_axis_tready] \
  [expr {$middle - 3 * $channel_width}] [expr {$middle + 3 * $channel_width}]
place_pin_row east {trig_in trig_out} [expr {$middle + 3 * $channel_width + 1.0}] [expr {$middle + 3 * $channel_width + 2.0}]

# clocks and resets on the north edge above the hub, the clock over the hub's clock pin
set hub_center [expr {$hub_x + $hub_width / 2}]
place_pin_row north {core_rst_n axi_clk axi_rst_n} [expr {$hub_x + 1.0}] [expr {$hub_center - 1.5}]
place_pin_row north core_clk [expr {$hub_center - 1.0}] [expr {$hub_center + 1.0}]

# register port at the east end of the north edge, timebase sync beside it
set axi_pins {}
foreach {name bits} {
  awaddr 16 awvalid 1 awready 1 wdata 32 wstrb 4 wvalid 1 wready 1 bresp 2 bvalid 1 bready 1
  araddr 16 arvalid 1 arready 1 rdata 32 rresp 2 rvalid 1 rready 1
} {
  if {$bits == 1} {
    lappend axi_pins s_axil_$name
  } else {
    lappend axi_pins {*}[bus s_axil_$name $bits]
  }
}
set axi_west [expr {$width - max(40.0, $width - $strip_x)}]
place_pin_row north timebase_sync [expr {$axi_west - 2.0}] [expr {$axi_west - 1.0}]
place_pin_row north $axi_pins $axi_west [expr {$width - 0.5}]

# test pins on the south edge, each partition's chains below it
set scan_ranges [list \
  [list 0 15 $west_x [expr {$west_x + $lane_width / 2}]] \
  [list 32 47 [expr {$west_x + $lane_width / 2}] [expr {$west_x + $lane_width}]] \
  [list 64 87 $hub_x [expr {$hub_x + $hub_width}]] \
  [list 16 31 $east_x [expr {$east_x + $lane_width / 2}]] \
  [list 48 63 [expr {$east_x + $lane_width / 2}] [expr {$east_x + $lane_width}]] \
  [list 88 99 $strip_x [expr {$width - 0.5}]]]
foreach range $scan_ranges {
  lassign $range first last low high
  set pins {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend pins "scan_in\[$i\]" "scan_out\[$i\]"
  }
  place_pin_row south $pins $low $high
}
place_pin_row south {scan_en test_mode} 1.0 [expr {$west_x - 1.0}]
