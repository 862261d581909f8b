name,figure,value
htb,bench_cycles,7047
htb,bench_dequeue_cycles_per_descriptor,2
htb,bench_enqueue_cycles_per_descriptor,2
htb,bench_output_latency_cycles,5
htb,bench_verdict_latency_cycles,7
htb,cell_area_um2,993828
htb,core_area_um2,6.5317e+06
htb,die_area_um2,6.64345e+06
htb,excepted_endpoints,354
htb,exceptions,16
htb,hold_slack_ns,0.081264
htb,max_delays_ns,9.615
htb,period_ns,9.615
htb,power_mw,171.311
htb,setup_slack_ns,0.2411
htb,synth_cells,73497
htb,timed_endpoints,86866
htb,wire_length_um,5.54611e+06
htb_eco,bench_cycles,7047
htb_eco,bench_dequeue_cycles_per_descriptor,2
htb_eco,bench_enqueue_cycles_per_descriptor,2
htb_eco,bench_output_latency_cycles,5
htb_eco,bench_verdict_latency_cycles,7
htb_eco,cell_area_um2,999178
htb_eco,core_area_um2,6.5317e+06
htb_eco,die_area_um2,6.64345e+06
htb_eco,excepted_endpoints,354
htb_eco,exceptions,16
htb_eco,hold_slack_ns,0.113291
htb_eco,max_delays_ns,9.615
htb_eco,period_ns,9.615
htb_eco,power_mw,172.711
htb_eco,setup_slack_ns,0.049732
htb_eco,synth_cells,74260
htb_eco,timed_endpoints,87122
htb_eco,wire_length_um,5.71132e+06
htb_metal,bench_cycles,7047
htb_metal,bench_dequeue_cycles_per_descriptor,2
htb_metal,bench_enqueue_cycles_per_descriptor,2
htb_metal,bench_output_latency_cycles,5
htb_metal,bench_verdict_latency_cycles,7
htb_metal,cell_area_um2,999178
htb_metal,core_area_um2,6.5317e+06
htb_metal,die_area_um2,6.64345e+06
htb_metal,excepted_endpoints,354
htb_metal,exceptions,16
htb_metal,hold_slack_ns,0.113291
htb_metal,max_delays_ns,9.615
htb_metal,period_ns,9.615
htb_metal,power_mw,172.711
htb_metal,setup_slack_ns,0.049691
htb_metal,synth_cells,73609
htb_metal,timed_endpoints,87122
htb_metal,wire_length_um,5.7116e+06
