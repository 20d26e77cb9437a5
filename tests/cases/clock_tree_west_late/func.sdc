# Functional clocks of the late west-edge case, in ps
create_clock -name clk_core -period 888.889 [get_ports clk_core]
create_clock -name clk_net -period 1280 [get_ports clk_net]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
