source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
set repair_corners {slow fast}
load_stage 10_eco
set_level_layers
set report_dir $results/reports
file mkdir $report_dir

# FILL
# Plain fill cells only: the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
save_stage 11_final
write_verilog -remove_cells {sg13g2_fill_*} $results/11_final.v

# PARASITICS
# Faults such as shorts are reported and kept, so that the stage ends and sign-off shows them.
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules -allow_connection_faults
write_spef $results/11_final.spef
read_spef $results/11_final.spef

write_timing_summary $report_dir/final_timing.txt
report_clock_latencies
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
report_design_area
