# Abstract and timing view of the placed partition
source flow/lib/common.tcl

load_stage 5_place

if {$::env(FLOW_ABSTRACT) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
} else {
  estimate_parasitics -placement
  write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib
}
