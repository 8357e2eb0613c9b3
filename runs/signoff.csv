name,figure,value
anhinga,bench_loop_latency_cycles,32
anhinga,bench_samples_per_cycle,1
anhinga,bench_update_interval_cycles,8
anhinga,cell_area_um2,466653
anhinga,core_area_um2,6.14089e+06
anhinga,die_area_um2,6.17754e+06
anhinga,excepted_endpoints,554
anhinga,exceptions,16
anhinga,hold_slack_ns,0.117024
anhinga,max_delays_ns,68.695
anhinga,period_ns,8.695
anhinga,power_mw,65.2408
anhinga,setup_slack_ns,0.861591
anhinga,synth_cells,25680
anhinga,timed_endpoints,28175
anhinga,wire_length_um,2.29736e+06
cavity,bench_loop_latency_cycles,32
cavity,bench_samples_per_cycle,1
cavity,bench_update_interval_cycles,8
cavity,cell_area_um2,396243
cavity,core_area_um2,1.11956e+06
cavity,die_area_um2,1.13364e+06
cavity,excepted_endpoints,0
cavity,exceptions,2
cavity,hold_slack_ns,0.065589
cavity,period_ns,8.695
cavity,power_mw,12.9517
cavity,setup_slack_ns,0.956802
cavity,synth_cells,22438
cavity,timed_endpoints,22158
cavity,wire_length_um,1.29876e+06
