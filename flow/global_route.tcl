source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
set repair_corners {slow fast}
load_stage 8_cts
source $level_dir/route.tcl
source $level_dir/repair.tcl
set_level_layers
set report_dir $results/reports
file mkdir $report_dir

# RESET TREES
# The placement stage keeps the reset trees' nets from repair until the clock tree is built. From
# here on only the routed repair may change them, where timing asks, and diodes join them.
set released 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch] && [string match reset_* [$net getName]]} {
        $net setDoNotTouch 0
        incr released
    }
}
puts "Reset tree nets released: $released"

# DIODES AT PARTITION EDGES
# Where a partition's abstract does not tell the antenna area behind a pin, a net that crosses its
# edge can break the rule in the GDS while the check here passes. Such an input gets a diode in
# the row nearest its pin, and each gate that such an output drives gets one beside it. Every gate
# of this level on a net into a partition also gets one: those nets run through the corridors,
# where the antenna repair finds no row for a diode.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set row_boxes [lmap row [$block getRows] { set box [$row getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
set diodes 0
set modelled 0
set guarded {}
proc nearest_row_point {x y} {
    global row_boxes
    set best ""
    foreach box $row_boxes {
        lassign $box left bottom right top
        set near_x [expr {min(max($x, $left), $right - [dbu 2])}]
        set distance [expr {abs($near_x - $x) + abs($bottom - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $near_x $bottom] }
    }
    lrange $best 1 2
}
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
        set terminal [$pin getMTerm]
        if {[$pin isInputSignal]} {
            if {[$terminal hasDefaultAntennaModel]} {
                incr modelled
            } else {
                lassign [$pin getAvgXY] found x y
                if {$found} { add_diode $net {*}[nearest_row_point $x $y] }
            }
            if {[dict exists $guarded [$net getName]]} continue
            dict set guarded [$net getName] 1
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[$load getInst] isBlock]} continue
                set box [[$load getInst] getBBox]
                add_diode $net [$box xMin] [$box yMin]
            }
        } elseif {[$pin isOutputSignal]} {
            if {[llength [$terminal getDiffArea]]} { incr modelled; continue }
            foreach load [$net getITerms] {
                if {$load eq $pin || ![$load isInputSignal] || [[$load getInst] isBlock]} continue
                set box [[$load getInst] getBBox]
                add_diode $net [$box xMin] [$box yMin]
            }
        }
    }
}
puts "Partition pins with antenna areas in their abstract: $modelled, diodes added: $diodes"
if {$diodes} {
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
# The routes that repair and diodes change are accepted with what overflow they leave, which the
# log reports; the placement was judged by the first route.
if {$route_repair} {
    global_route -start_incremental -allow_congestion
    source $::env(REPAIR_PRICE)
    repair_design {*}$design_margins
    repair_timing -setup -setup_margin $route_setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt
}

# ANTENNAS
global_route -start_incremental -allow_congestion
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
