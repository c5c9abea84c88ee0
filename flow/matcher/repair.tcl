# Repair at the top aims lower than in the sector: its strips are crowded, and buffers that repair
# adds there crowd the routes beside the SRAMs.
set setup_margin 0.1
set route_setup_margin 0.15

# On routed wires the repair aims past the 12% of capacitance that sign-off adds at the slow
# corner, about 0.4 ns on the top's long paths. The wires' late derate there also carries those
# 12% on top of the constraints' 5%.
set routed_setup_margin 0.35
set routed_net_derate 1.18

# The SRAMs' address, data and mask pins need about 1 ns of hold at the slow corner.
set hold_margin 0.1

# Timing is not repaired on global routes at the top: the buffers that repair adds beside the
# turned SRAMs overflow the routes there.
set route_repair 0

# Long top wires from the sectors' outputs to the south scan ports came out of routing up to a
# third longer than placement estimated, and over the drivers' 300 fF limit (316 fF with a margin
# of 20%).
set design_margins {-cap_margin 40 -slew_margin 10}

# The kit allows slews of 2.5 ns. Small buffers and inverters that setup repair put on long strip
# wires, at 1 to 1.5 ns of slew, read up to 0.55 ns slower at sign-off than in the flow, so every
# repair holds slews under 0.8 ns.
set_max_transition 0.8 [current_design]

# The ECO on the routed database repairs where sign-off's extraction leaves less than this.
set eco_setup_margin 0.05
set eco_hold_margin 0.03
