# Repair on the routed database: the wires as sign-off extracts them, every
# mode at the slow and fast corners, then the nets that the repair touched
# routed again around the others.
set corners {slow fast}
set modes {func shift capture}
source flow/lib/common.tcl
source flow/$level/eco.tcl

set ::clock_tree_built 1
load_stage 8_route
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

# The parasitics are sign-off's extraction of the route, made beside this
# session. The port budgets are read again on them.
read_corner_parasitics 8_route
read_constraints
read_corner_parasitics 8_route

# Fill leaves no room for new cells until it is taken out.
remove_fillers
global_route -start_incremental
repair_design -cap_margin $eco_cap_margin -slew_margin $eco_slew_margin
repair_scan_enable -cap_margin $eco_cap_margin -slew_margin $eco_slew_margin
read_corner_parasitics 8_route
repair_timing -setup -setup_margin $eco_setup_margin
tighten_sram_hold $eco_sram_hold_uncertainty
foreach {uncertainty ports} $input_hold_uncertainty {
  tighten_input_hold $uncertainty $ports
}
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
detailed_placement
global_route -end_incremental -congestion_report_file $build/9_eco_congestion.rpt

puts [hold_buffer_share]

route_and_save 9_eco
