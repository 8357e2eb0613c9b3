# Abstract, constraints and timing view of a routed level
source flow/lib/common.tcl

set ::clock_tree_built 1
load_stage 8_route

if {$::env(FLOW_ABSTRACT) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
} elseif {$::env(FLOW_ABSTRACT) eq "sdc"} {
  write_sdc $build/$level.sdc
} else {
  extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
  write_spef $build/${level}_$corner.spef
  read_spef $build/${level}_$corner.spef
  write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib
}
