# Port budgets of the functional interfaces, for func, capture and the flow.
# Delays count from the clock edge at its pin, so the tree's latency is spent
# inside the block. Every minimum delay is 0.

# West: snoop write-observe and commit channel, clk_core
set west_inputs [get_ports {sn_valid sn_addr* sn_data* cm_ready}]
set west_outputs [get_ports {sn_ready cm_valid cm_region* cm_data*}]
set_input_delay -clock clk_core -max 360 $west_inputs
set_input_delay -clock clk_core -min 0 $west_inputs
set_output_delay -clock clk_core -max 360 $west_outputs
set_output_delay -clock clk_core -min 0 $west_outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $west_inputs
set_load 3 $west_outputs

# East: MAC TX and RX, clk_net
set east_inputs [get_ports {tx_tready rx_tvalid rx_tdata* rx_tkeep* rx_tlast}]
set east_outputs [get_ports {tx_tvalid tx_tdata* tx_tkeep* tx_tlast rx_tready}]
set_input_delay -clock clk_net -max 640 $east_inputs
set_input_delay -clock clk_net -min 0 $east_inputs
set_output_delay -clock clk_net -max 640 $east_outputs
set_output_delay -clock clk_net -min 0 $east_outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $east_inputs
set_load 10 $east_outputs

# South: scan, OCC controls and resets, scan_clk
set south_inputs [get_ports {scan_en test_mode scan_in* occ_capture occ_core_en occ_net_en rst_core_n rst_net_n rst_cfg_n}]
set south_outputs [get_ports scan_out*]
set_input_delay -clock scan_clk -max 4000 $south_inputs
set_input_delay -clock scan_clk -min 0 $south_inputs
set_output_delay -clock scan_clk -max 4000 $south_outputs
set_output_delay -clock scan_clk -min 0 $south_outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $south_inputs
set_load 5 $south_outputs
