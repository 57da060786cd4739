name,figure,value
aec,bench_bins_per_cycle,4
aec,bench_latency_max_cycles,7
aec,cell_area_um2,9838.58
aec,core_area_um2,23565.5
aec,die_area_um2,25264.7
aec,excepted_endpoints,7444
aec,exceptions,12
aec,hold_slack_ns,0.00568
aec,max_delays_ns,13.75
aec,period_ns,1.25
aec,power_mw,88.6284
aec,setup_slack_ns,0.10797
aec,synth_cells,55259
aec,timed_endpoints,59422
aec,wire_length_um,395174
