source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
set repair_corners {slow fast}
load_stage 8_cts
source $level_dir/route.tcl
source $level_dir/repair.tcl
set_level_layers
set report_dir $results/reports
file mkdir $report_dir

# DIODES AT PARTITION EDGES
# A partition's abstract may not tell the antenna area behind its pins, so a net that crosses its
# edge can break the rule in the GDS while the check here passes. Each partition input and each
# gate that a partition output drives gets a diode beside it.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
    global block diode_master diodes
    set diode [odb::dbInst_create $block $diode_master "edge_diode_[incr diodes]"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
}
foreach partition [macro_instances] {
    if {[[$partition getMaster] getName] in $sram_masters} continue
    foreach pin [$partition getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$pin isInputSignal]} {
            lassign [$pin getAvgXY] found x y
            if {$found} { add_diode $net $x $y }
        } elseif {[$pin isOutputSignal]} {
            foreach load [$net getITerms] {
                if {$load eq $pin || ![$load isInputSignal] || [[$load getInst] isBlock]} continue
                set box [[$load getInst] getBBox]
                add_diode $net [$box xMin] [$box yMin]
            }
        }
    }
}
if {$diodes} {
    puts "Diodes at partition edges: $diodes"
    global_connect
    detailed_placement
}

# GLOBAL ROUTE
# Congestion is judged here: the route fails on any overflow, so that no detailed route starts
# from a crowded placement.
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_iterations 100 -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt

# ANTENNAS
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental
check_antennas -report_file $report_dir/antenna_global.rpt

estimate_parasitics -global_routing
report_clock_latencies
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
check_placement -verbose
save_stage 9_global_route
