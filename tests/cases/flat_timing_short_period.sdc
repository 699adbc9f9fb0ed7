# core_clk cut from 888.889 ps to 400 ps, which no path between registers meets
create_clock -name core_clk -period 400 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
