source [file join [file dirname [info script]] common.tcl]

# One corner per session: with several loaded, every timing view takes the slow corner's delays.
load_stage 7_placed
set_level_layers
estimate_parasitics -placement

set view_dir $results/views
file mkdir $view_dir
write_timing_model -library_name ${level}_$corner $view_dir/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef $view_dir/$level.lef
}
