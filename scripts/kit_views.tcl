# The kit's timing views of each corner, cells and SRAMs, as sign-off reads them, and the way a
# check that loads them fails. Sourced by flat_load.tcl and level_load.tcl.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C}
}

proc fail {message} {
    puts "FAIL $message"
    exit 1
}
