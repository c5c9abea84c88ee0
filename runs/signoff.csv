name,figure,value
matcher,bench_triplets_per_bunch,4
matcher,cell_area_um2,566140
matcher,core_area_um2,9.82307e+06
matcher,die_area_um2,9.95776e+06
matcher,excepted_endpoints,238
matcher,exceptions,15
matcher,hold_slack_ns,0.105324
matcher,max_delays_ns,47.35
matcher,multicycles,3
matcher,period_ns,7.35
matcher,power_mw,315.032
matcher,setup_slack_ns,0.067115
matcher,synth_cells,21626
matcher,timed_endpoints,32462
matcher,wire_length_um,3.51968e+06
sector,bench_triplets_per_bunch,4
sector,cell_area_um2,957482
sector,core_area_um2,1.93705e+06
sector,die_area_um2,1.96263e+06
sector,excepted_endpoints,0
sector,exceptions,4
sector,hold_slack_ns,0.107151
sector,period_ns,7.35
sector,power_mw,66.6934
sector,setup_slack_ns,0.126922
sector,synth_cells,45322
sector,timed_endpoints,49734
sector,wire_length_um,2.95691e+06
