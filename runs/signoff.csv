name,figure,value
line_scheduler,bench_cycles,14682
line_scheduler,bench_lines_per_kcycle,500
line_scheduler,bench_requests_per_kcycle,1000
line_scheduler,bench_return_latency_cycles,4
line_scheduler,bench_steady_end_ns,15507
line_scheduler,bench_steady_start_ns,3007
line_scheduler,cell_area_um2,12662.9
line_scheduler,core_area_um2,34721.4
line_scheduler,die_area_um2,34721.4
line_scheduler,excepted_endpoints,35696
line_scheduler,exceptions,10
line_scheduler,hold_slack_ns,0.014114
line_scheduler,max_delays_ns,11.25
line_scheduler,period_ns,1.25
line_scheduler,power_mw,61.2209
line_scheduler,setup_slack_ns,0.018415
line_scheduler,synth_cells,64625
line_scheduler,timed_endpoints,154577
line_scheduler,wire_length_um,828694
line_scheduler_900,bench_cycles,14961
line_scheduler_900,bench_lines_per_kcycle,500
line_scheduler_900,bench_requests_per_kcycle,1000
line_scheduler_900,bench_return_latency_cycles,4
line_scheduler_900,bench_steady_end_ns,13884
line_scheduler_900,bench_steady_start_ns,2774
line_scheduler_900,cell_area_um2,12401
line_scheduler_900,core_area_um2,34721.4
line_scheduler_900,die_area_um2,34721.4
line_scheduler_900,excepted_endpoints,36978
line_scheduler_900,exceptions,10
line_scheduler_900,hold_slack_ns,0.014185
line_scheduler_900,max_delays_ns,11.111
line_scheduler_900,period_ns,1.111
line_scheduler_900,power_mw,68.9189
line_scheduler_900,setup_slack_ns,0.051775
line_scheduler_900,synth_cells,63074
line_scheduler_900,timed_endpoints,152182
line_scheduler_900,wire_length_um,813445
line_scheduler_eco,bench_cycles,14610
line_scheduler_eco,bench_lines_per_kcycle,500
line_scheduler_eco,bench_requests_per_kcycle,1000
line_scheduler_eco,bench_return_latency_cycles,4
line_scheduler_eco,bench_steady_end_ns,15587
line_scheduler_eco,bench_steady_start_ns,3087
line_scheduler_eco,cell_area_um2,12364.7
line_scheduler_eco,core_area_um2,34721.4
line_scheduler_eco,die_area_um2,34721.4
line_scheduler_eco,excepted_endpoints,36338
line_scheduler_eco,exceptions,10
line_scheduler_eco,hold_slack_ns,0.017604
line_scheduler_eco,max_delays_ns,11.25
line_scheduler_eco,period_ns,1.25
line_scheduler_eco,power_mw,60.641
line_scheduler_eco,setup_slack_ns,0.077878
line_scheduler_eco,synth_cells,62350
line_scheduler_eco,timed_endpoints,152508
line_scheduler_eco,wire_length_um,810871
