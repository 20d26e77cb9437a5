# Functional clocks of the lre block, in ps

# Core clock from the host-fabric spine
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# MAC client clock
create_clock -name clk_net -period 1280 [get_ports clk_net]
set_clock_uncertainty -setup 40 [get_clocks clk_net]
set_clock_uncertainty -hold 8 [get_clocks clk_net]

# Register ring clock
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 250 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]
