set corners {slow fast}
source flow/lib/common.tcl

set ::clock_tree_built 1
load_stage 7_global_route
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

# Fill goes in before the route, so that the router sees it. Decap cells
# are left out because they break Metal1 spacing (M1.b) beside some cells.
filler_placement $fill_cells
global_connect
check_placement

detailed_route -output_drc $build/8_route_drc.rpt -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer
set antennas [check_antennas -report_file $build/8_route_antenna.rpt]

save_stage 8_route
write_verilog -remove_cells $fill_cells $build/8_route.v

# The database is saved first, so that a failed route can be looked at.
set stream [open $build/8_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
puts "route: $markers router violations, $antennas antenna violations"
if {$markers > 0 || $antennas > 0} {
  error "the route is not clean"
}
