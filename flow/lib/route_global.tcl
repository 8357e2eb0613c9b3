set corners {slow fast}
source flow/lib/common.tcl
source flow/$level/eco.tcl

set ::clock_tree_built 1
load_stage 6_clock
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

if {[llength $block_lefs] > 0} {
  source flow/lib/partition_diodes.tcl
}

# Metal2 and Metal3 carry most of the pin access, so they keep the most
# room in reserve for the detailed router.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/7_congestion.rpt

# repair on the routes, with the port budgets read again on their wires
estimate_parasitics -global_routing
read_constraints
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
if {$global_route_hold_repair} {
  tighten_sram_hold $sram_hold_uncertainty
  repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
}
detailed_placement
global_route -end_incremental -congestion_report_file $build/7_congestion_repaired.rpt

# antennas
repair_antennas $antenna_diode -ratio_margin $antenna_margin
global_connect
check_placement

puts [hold_buffer_share]

save_stage 7_global_route
