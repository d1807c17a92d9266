name,figure,value
parakeet-a0,bench_hit_return_cycles,7
parakeet-a0,bench_hit_sectors_per_kcycle,1000
parakeet-a0,bench_longest_hidden_walk,236
parakeet-a0,cell_area_um2,20985.6
parakeet-a0,core_area_um2,53041
parakeet-a0,die_area_um2,55057.7
parakeet-a0,excepted_endpoints,308
parakeet-a0,exceptions,14
parakeet-a0,hold_slack_ns,0.007055
parakeet-a0,max_delays_ns,1
parakeet-a0,period_ns,1
parakeet-a0,power_mw,137.009
parakeet-a0,setup_slack_ns,0.010581
parakeet-a0,synth_cells,125946
parakeet-a0,timed_endpoints,86084
parakeet-a0,wire_length_um,1.73734e+06
