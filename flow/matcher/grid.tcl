# CORE GRID
# TopMetal2 covers the whole die and is the top's supply layer. Its straps are 4 um wide, under
# the 5 um at which the kit's TM2.bR asks 5 um of spacing. The strips add TopMetal1 straps down
# to the cell rails.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 40.0 -spacing 16.0 -offset 10.0
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 40.0 -spacing 16.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SECTORS
# A sector brings its supply on TopMetal1 straps, which the TopMetal2 straps cross.
define_pdn_grid -name sectors -macro -cells sector -voltage_domains CORE
add_pdn_connect -grid sectors -layers {TopMetal1 TopMetal2}

# SRAMS
# Every SRAM at the top is turned, so its Metal4 supply pins run east-west under the TopMetal1
# straps of the strips, which join them by via stacks.
define_pdn_grid -name arrays -macro -cells {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
    -voltage_domains CORE -halo 2.0
add_pdn_connect -grid arrays -layers {Metal4 TopMetal1}
