# A period far under the route repair case's paths (its worst slack after
# routing is about -1.27 ns), so that a setup repair has every path to work on.
create_clock -name clk -period 300 [get_ports clk]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
