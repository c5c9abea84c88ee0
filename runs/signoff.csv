name,figure,value
matcher,bench_triplets_per_bunch,4
matcher,cell_area_um2,592336
matcher,core_area_um2,9.82307e+06
matcher,die_area_um2,9.95776e+06
matcher,excepted_endpoints,238
matcher,exceptions,15
matcher,hold_slack_ns,0.088029
matcher,max_delays_ns,47.35
matcher,multicycles,3
matcher,period_ns,7.35
matcher,power_mw,317.67
matcher,setup_slack_ns,0.286521
matcher,synth_cells,22932
matcher,timed_endpoints,33722
matcher,wire_length_um,3.42486e+06
sector,bench_triplets_per_bunch,4
sector,cell_area_um2,1.02909e+06
sector,core_area_um2,1.93705e+06
sector,die_area_um2,1.96263e+06
sector,excepted_endpoints,0
sector,exceptions,4
sector,hold_slack_ns,0.138462
sector,period_ns,7.35
sector,power_mw,67.4737
sector,setup_slack_ns,0.008842
sector,synth_cells,50598
sector,timed_endpoints,50352
sector,wire_length_um,3.31119e+06
