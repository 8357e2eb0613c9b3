# Timing of a saved stage at one corner, with placement parasitics.
source flow/lib/common.tcl

load_stage $::env(FLOW_STAGE)
estimate_parasitics -placement

set report $build/$::env(FLOW_STAGE)_$corner.rpt
check_setup -verbose > $build/$::env(FLOW_STAGE)_check_setup.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_wns -digits 3 >> $report
report_tns -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
