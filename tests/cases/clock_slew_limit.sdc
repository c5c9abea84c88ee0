# Functional constraints with a clock slew limit that no tree of this size meets.
source [file join [file dirname [info script]] ../../constraints/matcher_func.sdc]
set_max_transition 0.05 -clock_path [all_clocks]
