name,figure,value
tlc,bench_bist_cycles,5146
tlc,bench_latency_cycles,4
tlc,bench_throughput_pct,100
tlc,bench_window_end_ns,122865
tlc,bench_window_start_ns,48322.5
tlc,cell_area_um2,616123
tlc,core_area_um2,1.57763e+07
tlc,die_area_um2,1.59515e+07
tlc,excepted_endpoints,3444
tlc,exceptions,10
tlc,hold_slack_ns,0.074491
tlc,max_delays_ns,77.5
tlc,period_ns,7.5
tlc,power_mw,261.134
tlc,setup_slack_ns,0.396913
tlc,synth_cells,17684
tlc,timed_endpoints,43895
tlc,wire_length_um,5.71843e+06
tlc_seeds,bench_bist_cycles,5146
tlc_seeds,bench_latency_cycles,4
tlc_seeds,bench_throughput_pct,100
tlc_seeds,bench_window_end_ns,122865
tlc_seeds,bench_window_start_ns,48322.5
tlc_seeds,cell_area_um2,617887
tlc_seeds,core_area_um2,1.57763e+07
tlc_seeds,die_area_um2,1.59515e+07
tlc_seeds,excepted_endpoints,3444
tlc_seeds,exceptions,10
tlc_seeds,hold_slack_ns,0.07468
tlc_seeds,max_delays_ns,77.5
tlc_seeds,period_ns,7.5
tlc_seeds,power_mw,261.139
tlc_seeds,setup_slack_ns,0.39691
tlc_seeds,synth_cells,17684
tlc_seeds,timed_endpoints,43895
tlc_seeds,wire_length_um,5.72345e+06
tlc_slice,bench_bist_cycles,5146
tlc_slice,bench_latency_cycles,4
tlc_slice,bench_throughput_pct,100
tlc_slice,bench_window_end_ns,122865
tlc_slice,bench_window_start_ns,48322.5
tlc_slice,cell_area_um2,406271
tlc_slice,core_area_um2,1.53428e+06
tlc_slice,die_area_um2,1.60528e+06
tlc_slice,excepted_endpoints,0
tlc_slice,exceptions,6
tlc_slice,hold_slack_ns,0.08623
tlc_slice,period_ns,7.5
tlc_slice,power_mw,43.7096
tlc_slice,setup_slack_ns,1.14596
tlc_slice,synth_cells,17186
tlc_slice,timed_endpoints,33553
tlc_slice,wire_length_um,1.3513e+06
