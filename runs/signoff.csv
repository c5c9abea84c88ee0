name,figure,value
matcher,cell_area_um2,472916
matcher,core_area_um2,8.81955e+06
matcher,die_area_um2,8.94775e+06
matcher,hold_slack_ns,-0.005072
matcher,period_ns,7.35
matcher,setup_slack_ns,-0.417403
matcher,synth_cells,18884
matcher,wire_length_um,3.37413e+06
sector,cell_area_um2,833298
sector,core_area_um2,1.72236e+06
sector,die_area_um2,1.746e+06
sector,hold_slack_ns,0.113151
sector,period_ns,7.35
sector,setup_slack_ns,0.212951
sector,synth_cells,40340
sector,wire_length_um,2.5073e+06
