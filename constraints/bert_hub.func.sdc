create_clock -name core_clk -period 888.889 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# functional mode, so the scan enable and every clock gate's test enable are low
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] boundary.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# reset, registered at the boundary into one flop: the register bus's budget
set_input_delay {*}$core -max 610 [get_ports core_reset]
set_input_delay {*}$core -min 0 [get_ports core_reset]

# register bus
set_input_delay {*}$core -max 610 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$core -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$core -max 610 [get_ports {reg_rdata* reg_ack}]
set_output_delay {*}$core -min 0 [get_ports {reg_rdata* reg_ack}]

# lane fields
set lane_fields [get_ports {lane*_field* lane*_marker lane*_realign}]
set_input_delay {*}$core -max 510 $lane_fields
set_input_delay {*}$core -min 0 $lane_fields

# banks
set bank_requests [get_ports {bank*_wake bank*_req bank*_write bank*_addr* bank*_wdata*}]
set_output_delay {*}$core -max 510 $bank_requests
set_output_delay {*}$core -min 0 $bank_requests
set_input_delay {*}$core -max 510 [get_ports {bank*_rdata*}]
set_input_delay {*}$core -min 0 [get_ports {bank*_rdata*}]

# timebase and trigger
set_input_delay {*}$core -max 610 [get_ports {timebase* trigger_in}]
set_input_delay {*}$core -min 0 [get_ports {timebase* trigger_in}]

# readout
set_output_delay {*}$core -max 610 [get_ports {readout_data* readout_valid readout_last}]
set_output_delay {*}$core -min 0 [get_ports {readout_data* readout_valid readout_last}]
set_input_delay {*}$core -max 610 [get_ports readout_ready]
set_input_delay {*}$core -min 0 [get_ports readout_ready]

# scan
set_input_delay {*}$core -max 510 [get_ports {scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_in*}]
set_output_delay {*}$core -max 510 [get_ports {scan_out*}]
set_output_delay {*}$core -min 0 [get_ports {scan_out*}]
