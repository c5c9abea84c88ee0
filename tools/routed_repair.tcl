# Repair on extracted wires, routed and extracted again after each round, by laypnr's own step.
# Its default price of period in area stopped the top's repair on long configuration wires with
# 0.2 ns of slack left against sign-off's extraction, while the core had 57% of the cells' area
# free (RSZ-9933 at commit 85feb23). Both cores have that room, so period is priced higher.
set_opt_config -area_per_period 20
repair_routed_timing -setup_margin $::routed_setup_margin -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file $::platform/IHP_rcx_patterns.rules]
