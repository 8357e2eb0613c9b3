set corners {slow fast}
source flow/lib/common.tcl
source flow/$level/clock.tcl
source flow/$level/eco.tcl

load_stage 5_place
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# clock tree
set clock_tree_options {}
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)/clock_tree.tcl
}
# SRAM clock pins ahead of the registers that drive them
if {[info exists sram_clock_advance]} {
  in_each_mode {set_clock_latency [expr {-$sram_clock_advance}] [sram_clock_pins]}
}
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size {*}$clock_tree_options

# Port budgets follow the tree, so the constraints are read again, once
# the tree's wires are estimated.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement
report_clock_skew

# setup, then hold
repair_design
repair_timing -setup -setup_margin $setup_margin
tighten_sram_hold $sram_hold_uncertainty
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement -verbose

puts [hold_buffer_share]

# The spare flops' clock pins stay on their tie nets, off the tree.
set spare_clocks [get_pins -quiet spare_c*/CLK]
set spares_wanted [expr {[info exists ::env(FLOW_SPARES)] ? $::env(FLOW_SPARES) : "all"}]
if {![llength $spare_clocks] && $spares_wanted ne "none"} {
  error "no spare flop found"
}
foreach pin $spare_clocks {
  set net [get_full_name [get_nets -of_objects $pin]]
  if {![string match spare_c*_tie_* $net]} {
    error "spare flop pin [get_full_name $pin] is on $net, not on its tie net"
  }
}
puts "spares: [llength $spare_clocks] spare flop clock pins on their tie nets"

save_stage 6_clock
