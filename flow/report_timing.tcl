source [file join [file dirname [info script]] common.tcl]
load_stage 7_placed
set_level_layers
estimate_parasitics -placement

set report_dir $results/reports
file mkdir $report_dir

# Worst and total negative slack of one path group, from its endpoints' slacks
proc group_slacks {group delay} {
    with_output_to_variable text {
        report_checks -path_group $group -path_delay $delay -group_path_count 1000000 -format end -digits 3
    }
    set worst ""
    set total 0.0
    set failing 0
    foreach line [split $text \n] {
        if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    list $worst $total $failing
}

# SLACK BY CLOCK
set summary [open $report_dir/timing_summary.txt w]
set header [format "%-10s %9s %10s %8s %9s %8s" clock WNS TNS failing hold_WNS failing]
puts $header
puts $summary $header
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    lassign [group_slacks $clock max] setup_worst setup_total setup_failing
    lassign [group_slacks $clock min] hold_worst hold_total hold_failing
    if {$setup_worst eq ""} { set setup_worst - }
    if {$hold_worst eq ""} { set hold_worst - }
    set line [format "%-10s %9s %10.3f %8d %9s %8d" $clock $setup_worst $setup_total $setup_failing $hold_worst $hold_failing]
    puts $line
    puts $summary $line
}
close $summary

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 > $report_dir/hold_paths.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout > $report_dir/electrical.rpt
report_design_area
