name,figure,value
aec,bench_bins_per_cycle,4
aec,bench_latency_max_cycles,7
aec,cell_area_um2,9048
aec,cell_power_mw,9.67624
aec,core_area_um2,23565.5
aec,die_area_um2,25264.7
aec,excepted_endpoints,5820
aec,exceptions,12
aec,hold_slack_ns,0.001597
aec,max_delays_ns,13.75
aec,period_ns,1.25
aec,power_mw,78.3901
aec,setup_slack_ns,0.063912
aec,synth_cells,48407
aec,timed_endpoints,59617
aec,wire_length_um,361841
aec_900,bench_bins_per_cycle,4
aec_900,bench_latency_max_cycles,7
aec_900,cell_area_um2,9273.68
aec_900,core_area_um2,23565.5
aec_900,die_area_um2,25264.7
aec_900,excepted_endpoints,5824
aec_900,exceptions,12
aec_900,hold_slack_ns,0.005147
aec_900,max_delays_ns,13.333
aec_900,period_ns,1.111
aec_900,power_mw,88.3485
aec_900,setup_slack_ns,0.080711
aec_900,synth_cells,48343
aec_900,timed_endpoints,59628
aec_900,wire_length_um,378794
aec_900_eco1,bench_bins_per_cycle,4
aec_900_eco1,bench_latency_max_cycles,7
aec_900_eco1,cell_area_um2,9273.68
aec_900_eco1,core_area_um2,23565.5
aec_900_eco1,die_area_um2,25264.7
aec_900_eco1,excepted_endpoints,5824
aec_900_eco1,exceptions,12
aec_900_eco1,hold_slack_ns,0.005147
aec_900_eco1,max_delays_ns,13.333
aec_900_eco1,period_ns,1.111
aec_900_eco1,power_mw,88.3485
aec_900_eco1,setup_slack_ns,0.080711
aec_900_eco1,synth_cells,48507
aec_900_eco1,timed_endpoints,59628
aec_900_eco1,wire_length_um,378821
aec_900_respin,bench_bins_per_cycle,4
aec_900_respin,bench_latency_max_cycles,7
aec_900_respin,cell_area_um2,9210.05
aec_900_respin,core_area_um2,23565.5
aec_900_respin,die_area_um2,25264.7
aec_900_respin,excepted_endpoints,5824
aec_900_respin,exceptions,12
aec_900_respin,hold_slack_ns,0.002518
aec_900_respin,max_delays_ns,13.333
aec_900_respin,period_ns,1.111
aec_900_respin,power_mw,88.2444
aec_900_respin,setup_slack_ns,0.044854
aec_900_respin,standard_cells_power_mw,11.2732
aec_900_respin,synth_cells,48507
aec_900_respin,timed_endpoints,59628
aec_900_respin,wire_length_um,364341
aec_eco1,bench_bins_per_cycle,4
aec_eco1,bench_latency_max_cycles,7
aec_eco1,cell_area_um2,9050.48
aec_eco1,cell_power_mw,9.66051
aec_eco1,core_area_um2,23565.5
aec_eco1,die_area_um2,25264.7
aec_eco1,excepted_endpoints,5826
aec_eco1,exceptions,12
aec_eco1,hold_slack_ns,0.001598
aec_eco1,max_delays_ns,13.75
aec_eco1,period_ns,1.25
aec_eco1,power_mw,78.2839
aec_eco1,setup_slack_ns,0.064137
aec_eco1,synth_cells,48489
aec_eco1,timed_endpoints,59629
aec_eco1,wire_length_um,362122
