name,figure,value
matcher,bench_triplets_per_bunch,4
matcher,cell_area_um2,531866
matcher,core_area_um2,9.82307e+06
matcher,die_area_um2,9.95776e+06
matcher,excepted_endpoints,170
matcher,exceptions,15
matcher,hold_slack_ns,0.067086
matcher,max_delays_ns,47.35
matcher,multicycles,3
matcher,period_ns,7.35
matcher,power_mw,336.546
matcher,setup_slack_ns,-0.04446
matcher,synth_cells,21554
matcher,timed_endpoints,31074
matcher,wire_length_um,3.54416e+06
sector,bench_triplets_per_bunch,4
sector,cell_area_um2,960933
sector,core_area_um2,1.93745e+06
sector,die_area_um2,1.96304e+06
sector,excepted_endpoints,0
sector,exceptions,4
sector,hold_slack_ns,0.108138
sector,period_ns,7.35
sector,power_mw,73.55
sector,setup_slack_ns,0.029821
sector,synth_cells,45358
sector,timed_endpoints,49704
sector,wire_length_um,2.91147e+06
