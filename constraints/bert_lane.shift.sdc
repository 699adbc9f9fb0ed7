create_clock -name scan_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode, so every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] boundary.sdc]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# scan
set_input_delay {*}$scan -max 5400 [get_ports {scan_in*}]
set_input_delay {*}$scan -min 0 [get_ports {scan_in*}]
set_output_delay {*}$scan -max 5400 [get_ports {scan_out*}]
set_output_delay {*}$scan -min 0 [get_ports {scan_out*}]

# functional ports
set functional_inputs [get_ports {core_reset phy_symbol* phy_valid reg_req reg_write reg_addr* reg_wdata* snapshot
                                  bank_wake bank_req bank_write bank_addr* bank_wdata*}]
set functional_outputs [get_ports {reg_rdata* reg_ack bank_rdata* lane_field* lane_marker lane_realign lane_trigger}]
set_input_delay {*}$scan -max 5400 $functional_inputs
set_input_delay {*}$scan -min 0 $functional_inputs
set_output_delay {*}$scan -max 5400 $functional_outputs
set_output_delay {*}$scan -min 0 $functional_outputs
