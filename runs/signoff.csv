name,figure,value
bru,bench_lanes,16
bru,bench_step_cycles,1182
bru,cell_area_um2,9218.32
bru,core_area_um2,55225.8
bru,die_area_um2,57274.9
bru,excepted_endpoints,310
bru,exceptions,21
bru,hold_slack_ns,0.002184
bru,max_delays_ns,2.8695
bru,period_ns,0.8695
bru,power_mw,91.7142
bru,setup_slack_ns,0.012423
bru,step_cycles_at_16_lanes,1182
bru,synth_cells,56869
bru,timed_endpoints,50900
bru,wire_length_um,675596
