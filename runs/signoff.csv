name,figure,value
aec,bench_bins_per_cycle,4
aec,bench_latency_max_cycles,7
aec,cell_area_um2,10275.3
aec,core_area_um2,23565.5
aec,die_area_um2,25264.7
aec,excepted_endpoints,7444
aec,exceptions,12
aec,hold_slack_ns,0.004802
aec,max_delays_ns,13.75
aec,period_ns,1.25
aec,power_mw,89.1883
aec,setup_slack_ns,0.135903
aec,synth_cells,55507
aec,timed_endpoints,59422
aec,wire_length_um,371234
