name,figure,value
matcher,bench_triplets_per_bunch,4
matcher,cell_area_um2,588421
matcher,core_area_um2,9.82307e+06
matcher,die_area_um2,9.95776e+06
matcher,excepted_endpoints,238
matcher,exceptions,15
matcher,hold_slack_ns,0.109287
matcher,max_delays_ns,47.35
matcher,multicycles,3
matcher,period_ns,7.35
matcher,power_mw,318.487
matcher,setup_slack_ns,0.209055
matcher,synth_cells,23056
matcher,timed_endpoints,34514
matcher,wire_length_um,3.69926e+06
sector,bench_triplets_per_bunch,4
sector,cell_area_um2,975409
sector,core_area_um2,1.93705e+06
sector,die_area_um2,1.96263e+06
sector,excepted_endpoints,0
sector,exceptions,4
sector,hold_slack_ns,0.059636
sector,period_ns,7.35
sector,power_mw,67.9473
sector,setup_slack_ns,0.096241
sector,synth_cells,46983
sector,timed_endpoints,51546
sector,wire_length_um,2.99399e+06
