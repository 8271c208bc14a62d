name,figure,value
cfr,bench_latency_cycles,296
cfr,bench_throughput_pct,100
cfr,cell_area_um2,1.59219e+06
cfr,core_area_um2,3.72599e+06
cfr,die_area_um2,3.90849e+06
cfr,excepted_endpoints,352
cfr,exceptions,12
cfr,hold_slack_ns,0.063473
cfr,latency_spread_cycles,0
cfr,max_delays_ns,6.5
cfr,period_ns,6.51
cfr,power_mw,71.4953
cfr,setup_slack_ns,0.446305
cfr,synth_cells,93875
cfr,timed_endpoints,67191
cfr,wire_length_um,4.72448e+06
