# Timing of a saved stage at the slow and fast corners, with the stage's
# own parasitics: placement, global routes, or extraction of the wires as
# sign-off makes it. Every mode is timed.
set corners {slow fast}
set modes {func shift capture}
source flow/lib/common.tcl

set stage $::env(FLOW_STAGE)
load_timed_stage $stage

set report $build/${stage}_timing.rpt
check_setup -verbose > $build/${stage}_check_setup.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 >> $report
foreach name $scene_names {
  foreach side {max min} {
    puts "$name $side"
    report_checks -path_delay $side -scenes $name -format slack_only -digits 3
  }
}
report_tns -max -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $scene_names >> $report
if {$::clock_tree_built} {
  report_clock_skew -digits 3
}
report_design_area
puts [cell_summary]
puts [hold_buffer_share]
