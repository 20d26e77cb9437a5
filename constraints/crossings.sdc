# Crossings between the functional clocks, for the func mode and the flow.
# Each path passes a two-flop synchronizer, or is a FIFO word or held bridge
# register whose use waits for one. A path must settle within the shorter
# period of its two clocks, from ideal edges, and has no hold relation.

# Core to net: TX crossing words, ack crossing read pointer, reset flags
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_net]
# Core to net: asynchronous, no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_net]

# Net to core: ack crossing words, TX crossing read pointer, reset flags
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_net] -to [get_clocks clk_core]
# Net to core: asynchronous, no hold relation
set_false_path -hold -from [get_clocks clk_net] -to [get_clocks clk_core]

# Core to cfg: bridge acknowledge toggle, read data and status, reset flags
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# Core to cfg: asynchronous, no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# Cfg to core: bridge request toggle, address and write data, reset flags
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# Cfg to core: asynchronous, no hold relation
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]

