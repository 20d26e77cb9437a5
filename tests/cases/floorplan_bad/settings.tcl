# Layout settings with the signal layers taken up to M8
set target_utilization 0.53
set aspect_ratio 1.5
set min_routing_layer M2
set max_routing_layer M8
set min_clock_layer M4
set macro_halo 2.0
set scan_chains 16
set scan_exclude {u_occ_core.* u_occ_net.* u_rst_core.* u_rst_net.* u_rst_cfg.*}
