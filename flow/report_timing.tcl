source [file join [file dirname [info script]] common.tcl]
load_stage 7_placed
set_level_layers
estimate_parasitics -placement

set report_dir $results/reports
file mkdir $report_dir

# SLACK BY CLOCK
write_timing_summary $report_dir/timing_summary.txt

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 > $report_dir/hold_paths.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout > $report_dir/electrical.rpt
report_design_area
