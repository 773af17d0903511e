# Both clocks of the design on a one-branch tree of 16 buffers (ps)
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_disp -period 2500 [get_ports clk_disp]
