# Test controller clock, in ps

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 250 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Clock port drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_net clk_cfg scan_clk}]
