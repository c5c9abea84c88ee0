# Sign-off extracts the slow corner with 12% more capacitance than the flow, and routed wires read
# about 0.1 ns worse than global routes, so the repair on global routes aims furthest.
set setup_margin 0.2
set route_setup_margin 0.45
set routed_setup_margin 0.2

# The SRAMs' address, data and mask pins need about 1 ns of hold at the slow corner.
set hold_margin 0.1
set route_repair 1

set design_margins {}

# The ECO on the routed database repairs where sign-off's extraction leaves less than this.
set eco_setup_margin 0.05
set eco_hold_margin 0.03
