source [file join [file dirname [info script]] common.tcl]
load_stage 4_grid
source $level_dir/place.tcl

# FIRST PLACEMENT
# Wire length alone: these places only order the scan chains, and the placement stage
# starts again from them once the chains are stitched.
set_level_layers
remove_buffers
global_placement -density $place_density -skip_io
if {[info exists centred_registers]} {
    centre_registers $centred_registers
}

save_stage 5_global
