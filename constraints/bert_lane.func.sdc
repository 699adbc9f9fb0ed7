create_clock -name core_clk -period 888.889 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# functional mode, so the scan enable and every clock gate's test enable are low
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] boundary.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# phy
set_input_delay {*}$core -max 660 [get_ports {phy_symbol* phy_valid}]
set_input_delay {*}$core -min 0 [get_ports {phy_symbol* phy_valid}]

# reset, registered at the boundary into one flop: the register bus's budget
set_input_delay {*}$core -max 610 [get_ports core_reset]
set_input_delay {*}$core -min 0 [get_ports core_reset]

# register bus and snapshot
set_input_delay {*}$core -max 610 [get_ports {reg_req reg_write reg_addr* reg_wdata* snapshot}]
set_input_delay {*}$core -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata* snapshot}]
set_output_delay {*}$core -max 610 [get_ports {reg_rdata* reg_ack}]
set_output_delay {*}$core -min 0 [get_ports {reg_rdata* reg_ack}]

# bank
set_input_delay {*}$core -max 510 [get_ports {bank_wake bank_req bank_write bank_addr* bank_wdata*}]
set_input_delay {*}$core -min 0 [get_ports {bank_wake bank_req bank_write bank_addr* bank_wdata*}]
set_output_delay {*}$core -max 510 [get_ports {bank_rdata*}]
set_output_delay {*}$core -min 0 [get_ports {bank_rdata*}]

# lane field
set_output_delay {*}$core -max 510 [get_ports {lane_field* lane_marker lane_realign}]
set_output_delay {*}$core -min 0 [get_ports {lane_field* lane_marker lane_realign}]

# trigger
set_output_delay {*}$core -max 610 [get_ports lane_trigger]
set_output_delay {*}$core -min 0 [get_ports lane_trigger]

# scan
set_input_delay {*}$core -max 510 [get_ports {scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_in*}]
set_output_delay {*}$core -max 510 [get_ports {scan_out*}]
set_output_delay {*}$core -min 0 [get_ports {scan_out*}]
