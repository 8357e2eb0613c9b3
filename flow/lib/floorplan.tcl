source flow/lib/common.tcl
source flow/lib/pins.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $level
read_constraints

source flow/$level/floorplan.tcl

save_stage 1_floorplan
