# the tester drives both clock ports with the shift clock
create_clock -name scan_clk -period 10000 [get_ports {core_clk axi_clk}]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode, so every scan flop takes its scan input, every clock gate is open
# and the resets come from their ports past the synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# the tester holds both resets inactive while it shifts
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports axi_rst_n]

source [file join [file dirname [info script]] boundary.sdc]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# scan
set_input_delay {*}$scan -max 2000 [get_ports {scan_in*}]
set_input_delay {*}$scan -min 0 [get_ports {scan_in*}]
set_output_delay {*}$scan -max 2000 [get_ports {scan_out*}]
set_output_delay {*}$scan -min 0 [get_ports {scan_out*}]

# functional ports
set functional_inputs [get_ports {phy_lane*_symbol* phy_lane*_valid m_axis_tready trig_in
                                  s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
                                  s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set functional_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast trig_out
                                   s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid
                                   s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$scan -max 2000 $functional_inputs
set_input_delay {*}$scan -min 0 $functional_inputs
set_output_delay {*}$scan -max 2000 $functional_outputs
set_output_delay {*}$scan -min 0 $functional_outputs

# asynchronous input
# timebase_sync enters a two-stage synchronizer, so only the wire to its first stage
# is bounded and the hold check is cut
set_max_delay -ignore_clock_latency 400 -from [get_ports timebase_sync]
set_false_path -hold -from [get_ports timebase_sync]
