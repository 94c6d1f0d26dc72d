name,figure,value
tlc,bench_bist_cycles,5146
tlc,bench_clean_to_raw_db,-40.6
tlc,bench_latency_cycles,4
tlc,bench_throughput_pct,100
tlc,bench_window_end_ns,125190
tlc,bench_window_start_ns,50647.5
tlc,cell_area_um2,658154
tlc,core_area_um2,1.58266e+07
tlc,die_area_um2,1.6002e+07
tlc,excepted_endpoints,3444
tlc,exceptions,10
tlc,hold_slack_ns,0.081382
tlc,max_delays_ns,77.5
tlc,period_ns,7.5
tlc,power_mw,267.668
tlc,setup_slack_ns,0.923682
tlc,synth_cells,18835
tlc,timed_endpoints,42006
tlc,wire_length_um,5.82305e+06
tlc-150,bench_bist_cycles,5146
tlc-150,bench_clean_to_raw_db,-40.6
tlc-150,bench_latency_cycles,4
tlc-150,bench_throughput_pct,100
tlc-150,bench_window_end_ns,111802
tlc-150,bench_window_start_ns,45548.8
tlc-150,cell_area_um2,658154
tlc-150,core_area_um2,1.58266e+07
tlc-150,die_area_um2,1.6002e+07
tlc-150,excepted_endpoints,3444
tlc-150,exceptions,10
tlc-150,hold_slack_ns,0.081382
tlc-150,max_delays_ns,76.666
tlc-150,period_ns,6.666
tlc-150,power_mw,300.946
tlc-150,setup_slack_ns,0.423282
tlc-150,synth_cells,18835
tlc-150,timed_endpoints,42006
tlc-150,wire_length_um,5.82305e+06
tlc_rehearsal,bench_bist_cycles,5146
tlc_rehearsal,bench_latency_cycles,4
tlc_rehearsal,bench_throughput_pct,100
tlc_rehearsal,bench_window_end_ns,125190
tlc_rehearsal,bench_window_start_ns,50647.5
tlc_rehearsal,cell_area_um2,674599
tlc_rehearsal,core_area_um2,1.57763e+07
tlc_rehearsal,die_area_um2,1.59515e+07
tlc_rehearsal,excepted_endpoints,3444
tlc_rehearsal,exceptions,10
tlc_rehearsal,hold_slack_ns,0.068767
tlc_rehearsal,max_delays_ns,77.5
tlc_rehearsal,period_ns,7.5
tlc_rehearsal,power_mw,268.033
tlc_rehearsal,setup_slack_ns,1.06068
tlc_rehearsal,synth_cells,18963
tlc_rehearsal,timed_endpoints,43895
tlc_rehearsal,wire_length_um,5.84424e+06
tlc_rehearsal-150,bench_bist_cycles,5146
tlc_rehearsal-150,bench_latency_cycles,4
tlc_rehearsal-150,bench_throughput_pct,100
tlc_rehearsal-150,bench_window_end_ns,111802
tlc_rehearsal-150,bench_window_start_ns,45548.8
tlc_rehearsal-150,cell_area_um2,674599
tlc_rehearsal-150,core_area_um2,1.57763e+07
tlc_rehearsal-150,die_area_um2,1.59515e+07
tlc_rehearsal-150,excepted_endpoints,3444
tlc_rehearsal-150,exceptions,10
tlc_rehearsal-150,hold_slack_ns,0.068767
tlc_rehearsal-150,max_delays_ns,76.666
tlc_rehearsal-150,period_ns,6.666
tlc_rehearsal-150,power_mw,301.235
tlc_rehearsal-150,setup_slack_ns,0.535128
tlc_rehearsal-150,synth_cells,18963
tlc_rehearsal-150,timed_endpoints,43895
tlc_rehearsal-150,wire_length_um,5.84424e+06
tlc_slice,bench_bist_cycles,5146
tlc_slice,bench_latency_cycles,4
tlc_slice,bench_throughput_pct,100
tlc_slice,bench_window_end_ns,125190
tlc_slice,bench_window_start_ns,50647.5
tlc_slice,cell_area_um2,414150
tlc_slice,core_area_um2,1.53863e+06
tlc_slice,die_area_um2,1.60976e+06
tlc_slice,excepted_endpoints,0
tlc_slice,exceptions,6
tlc_slice,hold_slack_ns,0.085519
tlc_slice,period_ns,7.5
tlc_slice,power_mw,44.5428
tlc_slice,setup_slack_ns,1.27174
tlc_slice,synth_cells,16958
tlc_slice,timed_endpoints,33589
tlc_slice,wire_length_um,1.50367e+06
tlc_slice-150,bench_bist_cycles,5146
tlc_slice-150,bench_latency_cycles,4
tlc_slice-150,bench_throughput_pct,100
tlc_slice-150,bench_window_end_ns,111802
tlc_slice-150,bench_window_start_ns,45548.8
tlc_slice-150,cell_area_um2,414150
tlc_slice-150,core_area_um2,1.53863e+06
tlc_slice-150,die_area_um2,1.60976e+06
tlc_slice-150,excepted_endpoints,0
tlc_slice-150,exceptions,6
tlc_slice-150,hold_slack_ns,0.085519
tlc_slice-150,period_ns,6.666
tlc_slice-150,power_mw,50.0746
tlc_slice-150,setup_slack_ns,0.437741
tlc_slice-150,synth_cells,16958
tlc_slice-150,timed_endpoints,33589
tlc_slice-150,wire_length_um,1.50367e+06
