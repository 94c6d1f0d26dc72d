name,figure,value
tlc,bench_bist_cycles,5146
tlc,bench_latency_cycles,4
tlc,bench_throughput_pct,100
tlc,bench_window_end_ns,122865
tlc,bench_window_start_ns,48322.5
tlc,cell_area_um2,641155
tlc,core_area_um2,1.57763e+07
tlc,die_area_um2,1.59515e+07
tlc,excepted_endpoints,3444
tlc,exceptions,10
tlc,hold_slack_ns,0.059362
tlc,max_delays_ns,77.5
tlc,period_ns,7.5
tlc,power_mw,264.221
tlc,setup_slack_ns,0.239029
tlc,synth_cells,17688
tlc,timed_endpoints,43895
tlc,wire_length_um,5.62019e+06
tlc_rehearsal,bench_bist_cycles,5146
tlc_rehearsal,bench_latency_cycles,4
tlc_rehearsal,bench_throughput_pct,100
tlc_rehearsal,bench_window_end_ns,122865
tlc_rehearsal,bench_window_start_ns,48322.5
tlc_rehearsal,cell_area_um2,641155
tlc_rehearsal,core_area_um2,1.57763e+07
tlc_rehearsal,die_area_um2,1.59515e+07
tlc_rehearsal,excepted_endpoints,3444
tlc_rehearsal,exceptions,10
tlc_rehearsal,hold_slack_ns,0.059364
tlc_rehearsal,max_delays_ns,77.5
tlc_rehearsal,period_ns,7.5
tlc_rehearsal,power_mw,264.221
tlc_rehearsal,setup_slack_ns,0.239031
tlc_rehearsal,synth_cells,17816
tlc_rehearsal,timed_endpoints,43895
tlc_rehearsal,wire_length_um,5.62027e+06
tlc_slice,bench_bist_cycles,5146
tlc_slice,bench_latency_cycles,4
tlc_slice,bench_throughput_pct,100
tlc_slice,bench_window_end_ns,122865
tlc_slice,bench_window_start_ns,48322.5
tlc_slice,cell_area_um2,411490
tlc_slice,core_area_um2,1.53428e+06
tlc_slice,die_area_um2,1.60528e+06
tlc_slice,excepted_endpoints,0
tlc_slice,exceptions,6
tlc_slice,hold_slack_ns,0.081171
tlc_slice,period_ns,7.5
tlc_slice,power_mw,44.0977
tlc_slice,setup_slack_ns,1.04865
tlc_slice,synth_cells,17186
tlc_slice,timed_endpoints,33553
tlc_slice,wire_length_um,1.35809e+06
