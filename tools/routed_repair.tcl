# Repair on extracted wires, routed and extracted again after each round, by laypnr's own step.
repair_routed_timing -setup_margin $::routed_setup_margin -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file $::platform/IHP_rcx_patterns.rules]
