name,figure,value
zurna_hag,bench_cycles,19839
zurna_hag,bench_latency_cycles,20
zurna_hag,bench_lost_hits,0
zurna_hag,bench_sp_per_cycle,1
zurna_hag,bench_window_end_ns,104195
zurna_hag,bench_window_start_ns,54976.6
zurna_hag,cell_area_um2,3.1295e+06
zurna_hag,core_area_um2,6.43555e+06
zurna_hag,die_area_um2,6.75239e+06
zurna_hag,excepted_endpoints,21122
zurna_hag,exceptions,18
zurna_hag,hold_slack_ns,0.113049
zurna_hag,max_delays_ns,27.8125
zurna_hag,period_ns,7.8125
zurna_hag,power_mw,95.2105
zurna_hag,setup_slack_ns,0.270315
zurna_hag,synth_cells,145862
zurna_hag,timed_endpoints,122286
zurna_hag,wire_length_um,1.05648e+07
zurna_hag-peak,bench_cycles,19839
zurna_hag-peak,bench_latency_cycles,20
zurna_hag-peak,bench_lost_hits,0
zurna_hag-peak,bench_sp_per_cycle,1
zurna_hag-peak,bench_window_end_ns,104195
zurna_hag-peak,bench_window_start_ns,54976.6
zurna_hag-peak,cell_area_um2,3.12771e+06
zurna_hag-peak,core_area_um2,6.43555e+06
zurna_hag-peak,die_area_um2,6.75239e+06
zurna_hag-peak,excepted_endpoints,21098
zurna_hag-peak,exceptions,18
zurna_hag-peak,hold_slack_ns,0.11293
zurna_hag-peak,max_delays_ns,27.8125
zurna_hag-peak,period_ns,7.8125
zurna_hag-peak,power_mw,92.5615
zurna_hag-peak,setup_slack_ns,0.261164
zurna_hag-peak,synth_cells,144656
zurna_hag-peak,timed_endpoints,122663
zurna_hag-peak,wire_length_um,1.06349e+07
