source flow/lib/common.tcl

load_stage 2_scan_swap
set_routing_layers -signal $min_signal_layer-$max_signal_layer
global_placement -density $place_density -timing_driven -routability_driven
save_stage 3_global_place
