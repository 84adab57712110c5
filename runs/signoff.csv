name,figure,value
zurna_hag,bench_cycles,19844
zurna_hag,bench_latency_cycles,20
zurna_hag,bench_lost_hits,0
zurna_hag,bench_sp_per_cycle,1
zurna_hag,bench_window_end_ns,104195
zurna_hag,bench_window_start_ns,54976.6
zurna_hag,cell_area_um2,3.59349e+06
zurna_hag,core_area_um2,7.27717e+06
zurna_hag,die_area_um2,7.61386e+06
zurna_hag,excepted_endpoints,28628
zurna_hag,exceptions,18
zurna_hag,hold_slack_ns,0.085264
zurna_hag,max_delays_ns,27.8125
zurna_hag,period_ns,7.8125
zurna_hag,power_mw,156.005
zurna_hag,setup_slack_ns,0.284233
zurna_hag,synth_cells,162310
zurna_hag,timed_endpoints,152046
zurna_hag,wire_length_um,1.12432e+07
