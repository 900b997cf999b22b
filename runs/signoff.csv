name,figure,value
rse,bench_beats_per_cycle,1
rse,bench_cycles_per_fragment,3.999
rse,bench_idle_end_ns,9014.6
rse,bench_idle_start_ns,6014.6
rse,bench_workload_end_ns,11326.7
rse,bench_workload_start_ns,6326.7
rse,cell_area_um2,12928.3
rse,core_area_um2,34901.7
rse,die_area_um2,35721.8
rse,excepted_endpoints,12888
rse,exceptions,16
rse,hold_slack_ns,0.003055
rse,max_delays_ns,1.691
rse,period_ns,0.94118
rse,power_mw,43.9967
rse,setup_slack_ns,0.034251
rse,synth_cells,99515
rse,timed_endpoints,61482
rse,wire_length_um,576670
