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
anhinga,cell_area_um2,332463
anhinga,core_area_um2,6.14089e+06
anhinga,die_area_um2,6.17754e+06
anhinga,excepted_endpoints,554
anhinga,exceptions,16
anhinga,hold_slack_ns,0.086604
anhinga,max_delays_ns,68.695
anhinga,period_ns,8.695
anhinga,power_mw,61.0272
anhinga,setup_slack_ns,0.322392
anhinga,synth_cells,15295
anhinga,timed_endpoints,24350
anhinga,wire_length_um,1.74826e+06
anhinga-eco,bench_loop_latency_cycles,33
anhinga-eco,bench_samples_per_cycle,1
anhinga-eco,bench_step_overshoot_pct_10MHz,15.2
anhinga-eco,bench_step_overshoot_pct_2MHz,36
anhinga-eco,bench_step_overshoot_pct_5MHz,15
anhinga-eco,bench_step_settle_frames_10MHz,40
anhinga-eco,bench_step_settle_frames_2MHz,100
anhinga-eco,bench_step_settle_frames_5MHz,38
anhinga-eco,bench_update_interval_cycles,8
anhinga-eco,cell_area_um2,332463
anhinga-eco,core_area_um2,6.14089e+06
anhinga-eco,die_area_um2,6.17754e+06
anhinga-eco,excepted_endpoints,554
anhinga-eco,exceptions,16
anhinga-eco,hold_slack_ns,0.086605
anhinga-eco,max_delays_ns,68.695
anhinga-eco,period_ns,8.695
anhinga-eco,power_mw,61.0275
anhinga-eco,setup_slack_ns,0.322391
anhinga-eco,synth_cells,15307
anhinga-eco,timed_endpoints,24350
anhinga-eco,wire_length_um,1.74827e+06
cavity,bench_loop_latency_cycles,33
cavity,bench_samples_per_cycle,1
cavity,bench_update_interval_cycles,8
cavity,cell_area_um2,351036
cavity,core_area_um2,1.11956e+06
cavity,die_area_um2,1.13364e+06
cavity,excepted_endpoints,0
cavity,exceptions,2
cavity,hold_slack_ns,0.060839
cavity,period_ns,8.695
cavity,power_mw,12.6504
cavity,setup_slack_ns,0.748652
cavity,synth_cells,19336
cavity,timed_endpoints,21144
cavity,wire_length_um,1.24018e+06
cavity-eco,bench_loop_latency_cycles,33
cavity-eco,bench_samples_per_cycle,1
cavity-eco,bench_update_interval_cycles,8
cavity-eco,cell_area_um2,351036
cavity-eco,core_area_um2,1.11956e+06
cavity-eco,die_area_um2,1.13364e+06
cavity-eco,excepted_endpoints,0
cavity-eco,exceptions,2
cavity-eco,hold_slack_ns,0.060839
cavity-eco,period_ns,8.695
cavity-eco,power_mw,12.6505
cavity-eco,setup_slack_ns,0.748652
cavity-eco,synth_cells,19327
cavity-eco,timed_endpoints,21144
cavity-eco,wire_length_um,1.2402e+06
