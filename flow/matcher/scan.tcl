# The top's own chains are 64 to 72; chains 0 to 63 belong to the sectors. The ring flops end
# chains 70 and 71. In shift mode the ring mux gives them the core clock through a shorter
# branch, so a core flop launching into a ring flop has hold to spare, and never the reverse.
set scan_groups {
    {clocks {clk_core clk_hit clk_bx} chains {64 65 66 67 68 69 70 71 72}}
    {clocks {clk_ring} chains {70 71}}
}
set chain_limit 600

# Flops that make or release a reset stay plain flops, out of every chain. Shifting through them
# would pulse the clears of the whole top, so the tester aligns the clock root before scan_mode rises
# and they hold 1 while the chains shift.
set scan_exclude {
    u_clock_root/u_*_reset/first_stage$_DFF*
    u_clock_root/u_*_reset/rst_sync_n$_DFF*
    u_clock_root/hit_released$_DFF*
    u_clock_root/bx_released$_DFF*
    u_clock_root/aligned$_DFF*
    {rst_region_n\[*\]$_DFF*}
}
