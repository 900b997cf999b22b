name,figure,value
rse,bench_beats_per_cycle,1
rse,bench_cycles_per_fragment,3.999
rse,bench_idle_end_ns,8518.6
rse,bench_idle_start_ns,5518.6
rse,bench_workload_end_ns,10845.7
rse,bench_workload_start_ns,5845.7
rse,cell_area_um2,13603.9
rse,core_area_um2,34925
rse,die_area_um2,35745.3
rse,excepted_endpoints,12872
rse,exceptions,14
rse,hold_slack_ns,0.001424
rse,max_delays_ns,1.691
rse,period_ns,0.94118
rse,power_mw,65.467
rse,setup_slack_ns,0.00559
rse,synth_cells,99000
rse,timed_endpoints,60762
rse,wire_length_um,574672
