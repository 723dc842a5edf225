name,figure,value
ccu_bank,bench_check_rate,1
ccu_bank,bench_hit_latency_max,9
ccu_bank,bench_return_rate,1
ccu_bank,bench_spread_check_rate,0.9913
ccu_bank,bench_spread_latency_max,17
ccu_bank,bench_spread_return_rate,0.9963
ccu_bank,bench_window_end_ns,5905.8
ccu_bank,bench_window_start_ns,1105.8
ccu_bank,cell_area_um2,3887.68
ccu_bank,core_area_um2,9405.85
ccu_bank,die_area_um2,9829.49
ccu_bank,excepted_endpoints,0
ccu_bank,exceptions,2
ccu_bank,hold_slack_ns,0.010096
ccu_bank,period_ns,1.2
ccu_bank,power_mw,50.2553
ccu_bank,setup_slack_ns,0.013729
ccu_bank,synth_cells,21768
ccu_bank,timed_endpoints,21416
ccu_bank,wire_length_um,225669
ccu_top,bench_check_rate,1
ccu_top,bench_hit_latency_max,9
ccu_top,bench_return_rate,1
ccu_top,bench_spread_check_rate,0.9913
ccu_top,bench_spread_latency_max,17
ccu_top,bench_spread_return_rate,0.9963
ccu_top,bench_window_end_ns,5905.8
ccu_top,bench_window_start_ns,1105.8
ccu_top,cell_area_um2,6322.02
ccu_top,core_area_um2,87331.3
ccu_top,die_area_um2,88638.8
ccu_top,excepted_endpoints,481
ccu_top,exceptions,17
ccu_top,hold_slack_ns,0.007978
ccu_top,max_delays_ns,1.2
ccu_top,period_ns,1.2
ccu_top,power_mw,238.988
ccu_top,setup_slack_ns,0.014484
ccu_top,synth_cells,30502
ccu_top,timed_endpoints,37168
ccu_top,wire_length_um,404937
