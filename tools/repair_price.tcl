# laypnr prices a period's slack in cell area when it repairs timing (RSZ-9933). At its default the
# top's placement and tree repairs stopped with 2 ns of setup missed while 46% of the core's cell
# area was free (mended RTL, commit f3aa9c6). The top has that room, so its period is priced as in
# the routed repair. The sector's repairs keep the default, which closes it.
if {$::env(LEVEL) eq "matcher"} {
    set_opt_config -area_per_period 20
}
