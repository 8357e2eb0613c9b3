name,figure,value
anhinga,bench_loop_latency_cycles,33
anhinga,bench_samples_per_cycle,1
anhinga,bench_step_overshoot_pct_10MHz,15.2
anhinga,bench_step_overshoot_pct_2MHz,36
anhinga,bench_step_overshoot_pct_5MHz,15
anhinga,bench_step_settle_frames_10MHz,40
anhinga,bench_step_settle_frames_2MHz,100
anhinga,bench_step_settle_frames_5MHz,38
anhinga,bench_update_interval_cycles,8
anhinga,cell_area_um2,333149
anhinga,core_area_um2,6.14089e+06
anhinga,die_area_um2,6.17754e+06
anhinga,excepted_endpoints,554
anhinga,exceptions,16
anhinga,hold_slack_ns,0.075724
anhinga,max_delays_ns,68
anhinga,period_ns,8
anhinga,power_mw,66.3175
anhinga,setup_slack_ns,0.622999
anhinga,synth_cells,15635
anhinga,timed_endpoints,24422
anhinga,wire_length_um,1.71633e+06
cavity,bench_loop_latency_cycles,33
cavity,bench_samples_per_cycle,1
cavity,bench_update_interval_cycles,8
cavity,cell_area_um2,351406
cavity,core_area_um2,1.11956e+06
cavity,die_area_um2,1.13364e+06
cavity,excepted_endpoints,0
cavity,exceptions,2
cavity,hold_slack_ns,0.04122
cavity,period_ns,8
cavity,power_mw,13.71
cavity,setup_slack_ns,0.432919
cavity,synth_cells,19624
cavity,timed_endpoints,21162
cavity,wire_length_um,1.238e+06
