source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
set repair_corners {slow fast}
load_stage 9_global_route
source $level_dir/repair.tcl
set_level_layers
set report_dir $results/reports
file mkdir $report_dir

# DETAILED ROUTE
file delete $report_dir/route_drc.rpt
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

# ANTENNAS
antenna_rounds

# REPAIR ON ROUTED WIRES
# Where the place-and-route tool has a repair that extracts, routes and extracts again, make names
# it in ROUTED_REPAIR.
if {[info exists ::env(ROUTED_REPAIR)] && $::env(ROUTED_REPAIR) ne ""} {
    if {[info exists routed_net_derate]} { set_timing_derate -late -net_delay $routed_net_derate }
    source $::env(ROUTED_REPAIR)
    antenna_rounds
    detailed_route -check_only -output_drc $report_dir/route_drc.rpt
}

set markers 0
if {[file exists $report_dir/route_drc.rpt]} {
    set report [open $report_dir/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
puts "Router violations left: $markers"

save_stage 10_routed
