name,figure,value
emp_slice,bench_cycles,134735
emp_slice,bench_latency_cycles,12
emp_slice,bench_lookups_per_cycle,4
emp_slice,bench_steady_end_ns,111515
emp_slice,bench_steady_start_ns,109516
emp_slice,cell_area_um2,4339.37
emp_slice,core_area_um2,28730.3
emp_slice,die_area_um2,29162.3
emp_slice,excepted_endpoints,0
emp_slice,exceptions,4
emp_slice,hold_slack_ns,0.014417
emp_slice,period_ns,0.833
emp_slice,power_mw,57.6621
emp_slice,setup_slack_ns,0.002609
emp_slice,synth_cells,20799
emp_slice,timed_endpoints,21986
emp_slice,wire_length_um,250980
