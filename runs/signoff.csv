name,figure,value
current_fw,bench_clocks_per_beat,1
current_fw,bench_clocks_per_message,2
current_fw,bench_connections_admitted,242
current_fw,bench_msgrate_from_ns,23723
current_fw,bench_msgrate_to_ns,43155
current_fw,bench_peak_from_ns,25523
current_fw,bench_peak_to_ns,47123
current_fw,bench_verdict_clocks,15
current_fw,cell_area_um2,1.01442e+06
current_fw,core_area_um2,3.55731e+06
current_fw,die_area_um2,3.69967e+06
current_fw,excepted_endpoints,15008
current_fw,exceptions,36
current_fw,hold_slack_ns,0.050412
current_fw,max_delays_ns,7.5
current_fw,period_ns,7.5
current_fw,power_mw,99.526
current_fw,setup_slack_ns,0.058397
current_fw,synth_cells,97054
current_fw,timed_endpoints,79606
current_fw,wire_length_um,5.73746e+06
