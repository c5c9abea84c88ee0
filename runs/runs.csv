run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit,record
real_rtl_placement,sector,placement (chain limit lifted by hand),0.015,0,-0.679,,,726778,73ffca8,real_rtl_placement.rst
real_rtl_placement,matcher,placement (west strip widened by hand),-0.016,-0.016,-0.458,,,366531,73ffca8,real_rtl_placement.rst
placement_repair,matcher,placement with design repair only (sector placeholder),-2.320,-80.7,-0.477,,,,6e4cab4,placement_repair.rst
placement_repair,matcher,placement with setup repair (sector placeholder),0.431,0,-0.521,,,,662be88,placement_repair.rst
sector_to_gds,sector,final (before read registers at the SRAM pins),0.087,0,0.052,0,0,830053,efa4b42,sector_to_gds.rst
sector_to_gds,sector,final (read registers at the SRAM pins),0.168,0,0.065,0,0,839134,a4cfe47,sector_to_gds.rst
top_routing,matcher,global route (first floorplan),,,,42511,,,efa4b42,top_routing.rst
top_routing,matcher,final (corridors beside the column),-1.134,-3.408,0.000,0,14,,18b1a8f,top_routing.rst
signoff_first,sector,sign-off (full run),0.213,0,0.113,0,0,833298,e1aa018,signoff_first.rst
signoff_first,matcher,sign-off (full run),-0.417,-1.209,-0.005,0,0,472920,e1aa018,signoff_first.rst
top_routing,matcher,final (routed repair; flow extraction),-0.017,-0.017,0.108,0,4,,e1aa018,top_routing.rst
signoff_first,sector,sign-off (second full run),0.351,0,0.088,0,0,826590,c359506,signoff_first.rst
signoff_first,matcher,sign-off (second full run),-0.039,-0.047,-0.116,0,0,470950,c359506,signoff_first.rst
closure_pass2,sector,sign-off (whole run on the first-pass RTL),-0.233,,0.102,0,0,,0972d8d,closure_pass2.rst
closure_pass2,matcher,sign-off (whole run on the first-pass RTL),-0.823,,-0.007,0,0,,0972d8d,closure_pass2.rst
closure_pass2,matcher,sign-off timing only (port registers at the mean + 0.2),0.047,0,0.040,0,,,2c0ca37,closure_pass2.rst
closure_pass2,sector,sign-off (freeze run),0.030,0,0.108,0,0,960933,33fba96,closure_pass2.rst
closure_pass2,matcher,sign-off (freeze run),-0.044,-0.122,0.067,0,0,531866,85feb23,closure_pass2.rst
closure_pass3,matcher,global route (release registers; derandomizer SRAM at mid-height),,,,GRT-1285,,,f1900ba,closure_pass3.rst
closure_pass3,matcher,sign-off timing only (SRAM at the north end),-0.169,,0.048,0,,,2a01fde,closure_pass3.rst
closure_pass3,matcher,sign-off timing only (slew margin 70%; freeze sector),0.212,0,0.102,0,,,099b103,closure_pass3.rst
closure_pass3,matcher,sign-off timing only (max_transition 0.8 ns before the wire derate; new sector),-0.024,,0.075,0,,,,closure_pass3.rst
closure_pass3,matcher,sign-off timing only (routed wire derate 1.18),-0.021,,0.095,0,,,ddbe660,closure_pass3.rst
closure_pass3,sector,sign-off (whole run),0.145,0,0.116,0,0,943047,10b11c6,closure_pass3.rst
closure_pass3,matcher,sign-off (whole run),-0.021,-0.069,0.095,0,0,560047,10b11c6,closure_pass3.rst
handoff_views,matcher,hand-off views and their check (final layout of 10b11c6),,,,,,,10b11c6,handoff_views.rst
closure_pass4,matcher,sign-off timing only (RTL changes and ECO stage; platform via resistance),0.344,,0.093,0,,,c455f06,closure_pass4.rst
closure_pass4,matcher,sign-off timing only (via resistance from the technology LEF),0.124,,0.108,0,,,1bc1ef3,closure_pass4.rst
closure_pass4,matcher,sign-off timing only (scan ports at half a period; no reset trees),-0.432,,,0,,,44e8d27,closure_pass4.rst
closure_pass4,matcher,"sign-off timing, electrical and constraints (reset trees, kit's slew limits)",0.145,,0.103,0,,,2e3eda0,closure_pass4.rst
closure_pass4,matcher,"sign-off timing only (as 2e3eda0, placement density 0.60)",-0.440,,0.127,0,,,2e3eda0,closure_pass4.rst
closure_pass4,sector,sign-off (whole run),0.127,0,0.107,0,0,957482,cdcabfd,closure_pass4.rst
closure_pass4,matcher,sign-off (whole run),0.145,0,0.103,0,0,559243,cdcabfd,closure_pass4.rst
flat_timing,matcher,"flat timing of both levels, release build (worst setup inside sector 0)",0.012,0,0.102,,,,cdcabfd,flat_timing.rst
closure_pass4,matcher,"sign-off timing only (as cdcabfd, ECO hold aim on its own step)",0.146,,0.100,,,,cdcabfd,closure_pass4.rst
closure_pass4,matcher,"sign-off timing only (as cdcabfd, placement density 0.60, ECO hold aim on its own step)",-0.439,,0.101,,,,cdcabfd,closure_pass4.rst
closure_pass5,sector,sign-off (whole run),0.127,0,0.107,0,0,957482,3f9b096,closure_pass5.rst
closure_pass5,matcher,sign-off (whole run; recovery -0.031 ns is the worst setup-side slack),-0.031,-0.202,0.124,0,0,564512,3f9b096,closure_pass5.rst
closure_pass6,matcher,"sign-off timing only (release registers at the middle of their span; sector views of 3f9b096)",-0.430,-0.699,0.128,,,,8de9d25,closure_pass6.rst
closure_pass6,matcher,"sign-off timing only (also the channel-exit buffers)",0.067,0,0.105,,,,6e12760,closure_pass6.rst
closure_pass6,matcher,"ECO stage's own sign-off extraction (ECO setup aim 0.15 ns, not kept)",0.067,0,0.106,,,,6e12760,closure_pass6.rst
closure_pass6,sector,sign-off (whole run),0.127,0,0.107,0,0,957482,5b0f827,closure_pass6.rst
closure_pass6,matcher,sign-off (whole run),0.067,0,0.105,0,0,566140,5b0f827,closure_pass6.rst
closure_pass6,matcher,"sign-off, top only (divided clocks 0.2 ns ahead of clk_core; sector of the whole run; DRC not checked)",0.050,0,0.100,0,,,8ad5378,closure_pass6.rst
closure_pass6,matcher,"ECO stage's own sign-off extraction (divided clocks 0.3 ns ahead, not kept)",-0.214,,0.124,,,,8ad5378,closure_pass6.rst
closure_pass7,matcher,"sign-off slack only, trial (sector constraints with 0.2 ns setup between its clocks)",0.128,0,0.109,,,,772f918,closure_pass7.rst
closure_pass7,matcher,"ECO stage's own sign-off extraction after one round (-0.470 before)",0.054,,0.109,,,,772f918,closure_pass7.rst
closure_pass7,sector,sign-off (whole run),0.123,0,0.111,0,0,966195,772f918,closure_pass7.rst
closure_pass7,matcher,sign-off (whole run),0.128,0,0.109,0,0,564153,772f918,closure_pass7.rst
closure_pass8,matcher,"ECO stage's own sign-off extraction after one round (-0.451 before), trial 5",0.189,,0.107,,0,,270aedc,closure_pass8.rst
closure_pass8,sector,sign-off (whole run),0.069,0,0.101,0,0,948877,270aedc,closure_pass8.rst
closure_pass8,matcher,"sign-off (whole run; electrical failed on one pin, mutants open)",0.260,0,0.107,0,0,557130,270aedc,closure_pass8.rst
rtl_faults,sector,sign-off timing only (mends of faults 1 to 10),0.096,0,0.060,,,,68dbc7c,rtl_faults.rst
rtl_faults,matcher,sign-off timing only (mends of faults 1 to 10),-0.149,,,,,,68dbc7c,rtl_faults.rst
rtl_faults,matcher,sign-off timing only (table answer registered),-0.130,-0.435,,,,,08ddf9d,rtl_faults.rst
rtl_faults,matcher,ECO stage's copy of sign-off's extraction (repairs priced for the top),-1.030,,0.111,,,,43b258a,rtl_faults.rst
rtl_faults,sector,sign-off (whole run),0.096,0,0.060,0,0,975409,ea27e00,rtl_faults.rst
rtl_faults,matcher,sign-off (whole run),0.209,0,0.109,0,0,588421,ea27e00,rtl_faults.rst
search_deadline,sector,sign-off timing only (deadline one bunch later),0.091,0,0.085,,,,6170591,search_deadline.rst
search_deadline,matcher,sign-off timing only (deadline and east corridor),0.080,0,0.112,,,,6170591,search_deadline.rst
search_deadline,sector,sign-off (whole run),0.091,0,0.085,0,0,985690,ad1295c,search_deadline.rst
search_deadline,matcher,sign-off (whole run; mutants 25 of 30),0.080,0,0.112,0,0,592130,ad1295c,search_deadline.rst
search_deadline,sector,sign-off timing only (search start of runs/search_start.patch),0.085,0,0.110,,,,92d00c8,search_deadline.rst
search_deadline,matcher,sign-off timing only (search start; output budget of scan_out[21]),-0.226,-0.276,0.080,,,,92d00c8,search_deadline.rst
search_deadline,matcher,sign-off timing only (search start; chain outputs loaded in the sector; recovery),-0.239,-1.447,,,,,98ef3e7,search_deadline.rst
search_deadline,matcher,sign-off timing only (search start; reset trees kept from repair),-0.027,-0.027,0.086,,,,838ca9a,search_deadline.rst
search_deadline,matcher,sign-off timing only (RTL of ad1295c with both flow fixes),0.240,0,0.087,,,,3880e28,search_deadline.rst
search_deadline,sector,sign-off (whole run),0.094,0,0.092,0,0,975120,cc9715c,search_deadline.rst
search_deadline,matcher,sign-off (whole run; mutants 25 of 30 under a tool: row),0.240,0,0.087,0,0,598278,cc9715c,search_deadline.rst
search_deadline,matcher,sign-off timing only (search start with the lanes' index copies),0.164,0,0.112,,,,c18ffcb,search_deadline.rst
search_deadline,sector,sign-off (whole run),0.085,0,0.105,0,0,984320,afae3c0,search_deadline.rst
search_deadline,matcher,sign-off (whole run; mutants 25 of 30 under a tool: row),0.164,0,0.112,0,0,601820,afae3c0,search_deadline.rst
search_margin,sector,sign-off timing only (trial of 94634d3),0.079,0,0.089,,,,94634d3,search_margin.rst
search_margin,matcher,sign-off timing only (trial of 94634d3),0.075,0,0.112,,,,94634d3,search_margin.rst
search_margin,sector,sign-off (whole run; mutants 25 of 30 under a tool: row),0.117,0,0.099,0,0,971321,a56df60,search_margin.rst
search_margin,matcher,sign-off (whole run; mutants 24 of 30 under a tool: row),0.217,0,0.110,0,0,599830,a56df60,search_margin.rst
stated_deadline,sector,flow final timing (trial with cache writes and a 16-entry FIFO),0.082,0,0.098,,,,uncommitted,stated_deadline.rst
stated_deadline,sector,flow final timing (trial of 8ff4b55),0.068,0,0.122,,,,8ff4b55,stated_deadline.rst
stated_deadline,matcher,flow final timing (trial of the top of 9a4c6c1 on trial sector views),0.165,0,0.112,,,,9a4c6c1,stated_deadline.rst
stated_deadline,sector,sign-off (whole run),0.098,0,0.069,0,0,1009726,9a4c6c1,stated_deadline.rst
stated_deadline,sector,sign-off (whole run),0.035,0,0.097,0,0,1012140,8ff4b55,stated_deadline.rst
stated_deadline,matcher,sign-off (whole run; mutants 24 of 30 under a tool: row),0.196,0,0.086,0,0,588288,8ff4b55,stated_deadline.rst
hits_in_window,sector,sign-off (whole run),0.052,0,0.105,0,0,1016910,7e69908,hits_in_window.rst
hits_in_window,matcher,sign-off (whole run; mutants 24 of 30 under a tool: row),0.256,0,0.094,0,0,587593,7e69908,hits_in_window.rst
clock_slew,sector,sign-off (whole run),0.039,0,0.131,0,0,,07a2ebb,clock_slew.rst
clock_slew,matcher,sign-off (whole run; floorplan check failed: rows in the channels),0.178,0,0.112,0,0,,07a2ebb,clock_slew.rst
clock_slew,sector,sign-off (whole run),0.039,0,0.131,0,0,1018622,1be46c0,clock_slew.rst
clock_slew,matcher,sign-off (whole run; flat timing -0.011 ns and shift clock spread 0.768 ns failed),0.011,0,0.142,0,0,588758,1be46c0,clock_slew.rst
clock_slew,sector,sign-off (whole run),0.039,0,0.131,0,0,1018622,cee5508,clock_slew.rst
clock_slew,matcher,sign-off (whole run; four clock pins over the clock-path slew limit),0.044,0,0.120,0,0,587339,cee5508,clock_slew.rst
least_latency_search,sector,sign-off (whole run; utilization 55.4% failed the project check),0.069,0,0.074,0,0,1026900,be57bc2,least_latency_search.rst
least_latency_search,matcher,sign-off (whole run; one M3.b notch; crossing 0.752 ns and shift spread 0.772 ns failed),0.179,0,0.112,0,1,591310,be57bc2,least_latency_search.rst
least_latency_search,sector,sign-off (whole run; mutants 25 of 30),0.076,0,0.124,0,0,1021700,01cd960,least_latency_search.rst
least_latency_search,matcher,sign-off (whole run; levels failed on the sector; shift spread 0.759 ns failed),0.125,0,0.097,0,0,599530,01cd960,least_latency_search.rst
burst_search,sector,sign-off (whole run; mutants 25 of 30 under a tool: row),0.009,0,0.138,0,0,1029090,1c0ead0,burst_search.rst
burst_search,matcher,sign-off (whole run; levels open on the sector; three trunk pins over the clock slew limit),0.287,0,0.088,0,0,592336,1c0ead0,burst_search.rst
