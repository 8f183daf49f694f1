name,figure,value
emp_slice,bench_cycles,134735
emp_slice,bench_latency_cycles,12
emp_slice,bench_lookups_per_cycle,4
emp_slice,bench_steady_end_ns,111515
emp_slice,bench_steady_start_ns,109516
emp_slice,cell_area_um2,4391.82
emp_slice,core_area_um2,28730.3
emp_slice,die_area_um2,29162.3
emp_slice,excepted_endpoints,0
emp_slice,exceptions,4
emp_slice,hold_slack_ns,0.010572
emp_slice,period_ns,0.833
emp_slice,power_mw,57.6613
emp_slice,setup_slack_ns,0.004993
emp_slice,synth_cells,20799
emp_slice,timed_endpoints,21986
emp_slice,wire_length_um,254664
emp_top,bench_cycles,134735
emp_top,bench_latency_cycles,12
emp_top,bench_lookups_per_cycle,4
emp_top,bench_steady_end_ns,111515
emp_top,bench_steady_start_ns,109516
emp_top,cell_area_um2,5057.83
emp_top,core_area_um2,192282
emp_top,die_area_um2,194063
emp_top,excepted_endpoints,1234
emp_top,exceptions,22
emp_top,hold_slack_ns,0.011516
emp_top,max_delays_ns,4.833
emp_top,period_ns,0.833
emp_top,power_mw,385.873
emp_top,setup_slack_ns,0.005219
emp_top,synth_cells,17468
emp_top,timed_endpoints,25620
emp_top,wire_length_um,903748
