# Abstract, constraints and timing view of a routed level
source flow/lib/common.tcl

set ::clock_tree_built 1
load_stage 9_eco

if {$::env(FLOW_ABSTRACT) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
} elseif {$::env(FLOW_ABSTRACT) eq "sdc"} {
  write_sdc $build/${level}_$::env(SDC_MODE).sdc
} else {
  # the wires with the kit's rules and sign-off's via resistances, at this corner's scale
  extract_corners view_$corner
  file rename -force $build/view_${corner}_$corner.spef $build/${level}_$corner.spef
  file delete $build/view_$corner.spef
  write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib
}
