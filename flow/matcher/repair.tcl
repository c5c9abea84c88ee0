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

# Repair keeps the kit's slew limits. A limit of 0.8 ns stood here while the flow read vias at a
# tenth of their resistance, and small drivers on long wires read up to 0.55 ns slower at sign-off
# than in the flow. With the LEF's via resistance that gap is gone, and the tighter limit made
# repair string long nets into chains of small buffers.

# The ECO on the routed database repairs where sign-off's extraction leaves less than this.
set eco_setup_margin 0.05
set eco_hold_margin 0.03
