source [file join [file dirname [info script]] common.tcl]
load_stage 6_stitched
source $level_dir/place.tcl
set_level_layers

# GLOBAL PLACEMENT
# Again from the first places, now with the chains' wires and timing weights.
global_placement -timing_driven -density $place_density -skip_io -incremental

# REPAIR
# Setup is repaired here on placement wires, so that the report shows what the RTL and the
# floorplan leave; hold waits for the clock tree.
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

check_constraints
save_stage 7_placed
write_verilog $results/7_placed.v
