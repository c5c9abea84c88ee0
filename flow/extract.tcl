# PARASITICS AS SIGN-OFF EXTRACTS THEM
# Run by OpenROAD on the DEF of a routed stage, with the kit's extraction rules and the cut
# resistances of its technology LEF. The flow's own extraction read the top's nets with a
# third to a fifth of this resistance (trk_ready: 18.7 against 90.5 ohm at commit 10b11c6) and
# its slack 0.04 ns better than sign-off's.
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
