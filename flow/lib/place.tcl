source flow/lib/common.tcl

load_stage 4_scan_stitch
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# electrical repair
estimate_parasitics -placement
buffer_ports
repair_design
report_design_area

# legal rows
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 5_place

# netlist of the placed design, for the equivalence check
write_verilog $build/5_place.v
