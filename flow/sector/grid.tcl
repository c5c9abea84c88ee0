# CORE GRID
# Cell rails on Metal1 rise straight to TopMetal1 straps, which are also the sector's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 40.0 -spacing 16.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ARRAYS
# The SRAMs' supply pins run upright on Metal4. Metal5 straps cross them and rise to TopMetal1.
define_pdn_grid -name arrays -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid arrays -layer Metal5 -width 2.0 -pitch 12.0 -spacing 4.0 -offset 4.0
add_pdn_connect -grid arrays -layers {Metal4 Metal5}
add_pdn_connect -grid arrays -layers {Metal5 TopMetal1}
