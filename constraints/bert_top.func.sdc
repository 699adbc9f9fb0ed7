create_clock -name core_clk -period 888.889 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# axi_clk is core_clk divided by two in the chip's clock generator, with its rising edges
# on every other core_clk rising edge, so the two are timed together as one synchronous pair
create_clock -name axi_clk -period 1777.778 [get_ports axi_clk]
set_clock_uncertainty -setup 27 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# functional mode, so scan shift, the clock gates' test enables and the reset bypass are off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] boundary.sdc]

# The partitions' timing views have no slew limit on their pins, so without
# this the long register-bus nets reached them at 1.8 ns.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

# phy lanes
set_input_delay {*}$core -max 320 [get_ports {phy_lane*_symbol* phy_lane*_valid}]
set_input_delay {*}$core -min 0 [get_ports {phy_lane*_symbol* phy_lane*_valid}]

# readout stream
set_output_delay {*}$core -max 440 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core -min 0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$core -max 440 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

# trigger
set_input_delay {*}$core -max 480 [get_ports trig_in]
set_input_delay {*}$core -min 0 [get_ports trig_in]
set_output_delay {*}$core -max 480 [get_ports trig_out]
set_output_delay {*}$core -min 0 [get_ports trig_out]

# scan, idle in this mode
set_input_delay {*}$core -max 100 [get_ports {scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_in*}]
set_output_delay {*}$core -max 100 [get_ports {scan_out*}]
set_output_delay {*}$core -min 0 [get_ports {scan_out*}]

# register port
set axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
                            s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid
                             s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$axi -max 800 $axil_inputs
set_input_delay {*}$axi -min 0 $axil_inputs
set_output_delay {*}$axi -max 800 $axil_outputs
set_output_delay {*}$axi -min 0 $axil_outputs

# asynchronous inputs
# each enters a two-stage synchronizer (the resets at its flops' asynchronous clear),
# so only the wire to the first stage is bounded and the hold and removal checks are cut
set asynchronous_inputs [get_ports {core_rst_n axi_rst_n timebase_sync}]
set_max_delay -ignore_clock_latency 400 -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs
