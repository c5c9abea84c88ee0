# Repair at the top aims lower than in the sector: its strips are crowded, and buffers that repair
# adds there crowd the routes beside the SRAMs.
set setup_margin 0.1
set route_setup_margin 0.15

# On routed wires the repair aims past the 12% of capacitance that sign-off adds at the slow
# corner, about 0.4 ns on the top's long paths.
set routed_setup_margin 0.35

# The SRAMs' address, data and mask pins need about 1 ns of hold at the slow corner.
set hold_margin 0.1

# Timing is not repaired on global routes at the top: the buffers that repair adds beside the
# turned SRAMs overflow the routes there.
set route_repair 0

# Long top wires from the sectors' outputs to the south scan ports came out of routing up to a
# third longer than placement estimated, and over the drivers' 300 fF limit (316 fF with a margin
# of 20%). The kit allows slews of 2.5 ns, and a small buffer at 1.5 ns on a long strip wire read
# 0.55 ns slower at sign-off than in the flow, so slews are held under 0.75 ns.
set design_margins {-cap_margin 40 -slew_margin 70}
