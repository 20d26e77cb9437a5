# First global placement, which gives the scan stitching its flop locations

source flow/settings.tcl
read_kit
read_db $flow_dir/4_scan.odb

source $rc_script
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

global_placement -density $place_density

save_stage 5_gpl
