# the bank clock gate of lane 0 passes no clock, so the bank registers behind it go untimed
set_disable_timing -from CLK -to GCLK [get_cells u_lane0/u_bank_gate.u_icg]
