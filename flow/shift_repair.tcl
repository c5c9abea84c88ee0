source [file join [file dirname [info script]] common.tcl]

# HOLD IN SHIFT MODE
# The earlier stages repair hold under the functional constraints, where the ring clock and the
# core clocks are unrelated and the ports keep their functional budgets. In shift mode one scan
# clock drives every flop and every port, so paths between those domains, and between the ports
# and their flops, get hold checks that no earlier stage saw. They are repaired here on the
# routed database, under the shift constraints, and the changes are routed.
set sdc_file [file join [file dirname $flow_dir] constraints ${level}_shift.sdc]
set ::clock_tree_built 1
set repair_corners {slow fast}
load_stage 10_routed
source $level_dir/repair.tcl
set_level_layers
set report_dir $results/reports
file mkdir $report_dir

# The cells that drive the output ports are sized for the ports' loads in functional mode, such as
# a chain output's 0.32 pF, so hold here is mended ahead of them and a driver is never made a
# delay cell.
set port_drivers {}
foreach port [all_outputs] {
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"] {
        set cell [get_cells -of_objects $pin]
        if {![[[ord::get_db_block] findInst [get_full_name $cell]] isDoNotTouch]} { lappend port_drivers $cell }
    }
}
if {[llength $port_drivers]} { set_dont_touch $port_drivers }

if {[info exists ::env(ROUTED_REPAIR)] && $::env(ROUTED_REPAIR) ne ""} {
    if {[info exists routed_net_derate]} { set_timing_derate -late -net_delay $routed_net_derate }
    source $::env(ROUTED_REPAIR)
    antenna_rounds
    detailed_route -check_only -output_drc $report_dir/route_drc.rpt
}
if {[llength $port_drivers]} { unset_dont_touch $port_drivers }
report_worst_slack -min -digits 3

save_stage 10_shift
