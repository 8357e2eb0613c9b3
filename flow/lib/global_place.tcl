source flow/lib/common.tcl

load_stage 2_scan_swap
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Timing weights the nets here, but the placer's own repair is not kept.
# Until the chains are stitched each flop shifts its own output back in, and
# buffers that the repair put on those loops drove nothing once the stitching
# moved the loads. The repair of the place stage runs after the stitching.
global_placement -density $place_density -timing_driven -routability_driven -keep_resize_below_overflow 0
save_stage 3_global_place
