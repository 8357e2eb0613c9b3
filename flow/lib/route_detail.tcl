set corners {slow fast}
source flow/lib/common.tcl

set ::clock_tree_built 1
load_stage 7_global_route
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

route_and_save 8_route
