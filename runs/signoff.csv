name,figure,value
cfr,bench_latency_cycles,296
cfr,bench_throughput_pct,100
cfr,cell_area_um2,1.57959e+06
cfr,core_area_um2,3.72599e+06
cfr,die_area_um2,3.90849e+06
cfr,excepted_endpoints,352
cfr,exceptions,12
cfr,hold_slack_ns,0.06346
cfr,latency_spread_cycles,0
cfr,max_delays_ns,6.5
cfr,period_ns,6.51
cfr,power_mw,70.8309
cfr,setup_slack_ns,0.45653
cfr,synth_cells,93422
cfr,timed_endpoints,66795
cfr,wire_length_um,4.63763e+06
cfr_1v1,bench_latency_cycles,296
cfr_1v1,bench_throughput_pct,100
cfr_1v1,cell_area_um2,1.59219e+06
cfr_1v1,core_area_um2,3.72599e+06
cfr_1v1,die_area_um2,3.90849e+06
cfr_1v1,excepted_endpoints,352
cfr_1v1,exceptions,12
cfr_1v1,hold_slack_ns,0.063473
cfr_1v1,latency_spread_cycles,0
cfr_1v1,max_delays_ns,6.5
cfr_1v1,period_ns,6.51
cfr_1v1,power_mw,71.4953
cfr_1v1,setup_slack_ns,0.446305
cfr_1v1,synth_cells,93875
cfr_1v1,timed_endpoints,67191
cfr_1v1,wire_length_um,4.72448e+06
cfr_1v3,bench_latency_cycles,296
cfr_1v3,bench_throughput_pct,100
cfr_1v3,cell_area_um2,1.5748e+06
cfr_1v3,core_area_um2,3.72599e+06
cfr_1v3,die_area_um2,3.90849e+06
cfr_1v3,excepted_endpoints,352
cfr_1v3,exceptions,12
cfr_1v3,hold_slack_ns,0.075261
cfr_1v3,latency_spread_cycles,0
cfr_1v3,max_delays_ns,6.5
cfr_1v3,period_ns,6.51
cfr_1v3,power_mw,58.6125
cfr_1v3,setup_slack_ns,0.394888
cfr_1v3,synth_cells,93937
cfr_1v3,timed_endpoints,67207
cfr_1v3,wire_length_um,4.75062e+06
cfr_1v4,bench_latency_cycles,296
cfr_1v4,bench_throughput_pct,100
cfr_1v4,cell_area_um2,1.5748e+06
cfr_1v4,core_area_um2,3.72599e+06
cfr_1v4,die_area_um2,3.90849e+06
cfr_1v4,excepted_endpoints,352
cfr_1v4,exceptions,12
cfr_1v4,hold_slack_ns,0.075261
cfr_1v4,latency_spread_cycles,0
cfr_1v4,max_delays_ns,6.5
cfr_1v4,period_ns,6.51
cfr_1v4,power_mw,58.613
cfr_1v4,setup_slack_ns,0.394889
cfr_1v4,synth_cells,94015
cfr_1v4,timed_endpoints,67207
cfr_1v4,wire_length_um,4.75251e+06
cfr_c4,bench_latency_cycles,296
cfr_c4,bench_throughput_pct,100
cfr_c4,cell_area_um2,1.36939e+06
cfr_c4,core_area_um2,2.55153e+06
cfr_c4,die_area_um2,3.38558e+06
cfr_c4,excepted_endpoints,354
cfr_c4,exceptions,12
cfr_c4,hold_slack_ns,0.074602
cfr_c4,latency_spread_cycles,0
cfr_c4,max_delays_ns,6.5
cfr_c4,period_ns,6.51
cfr_c4,power_mw,67.8872
cfr_c4,setup_slack_ns,0.258563
cfr_c4,synth_cells,80447
cfr_c4,timed_endpoints,60008
cfr_c4,wire_length_um,3.80429e+06
