# The top's own chains are 64 to 72; chains 0 to 63 belong to the sectors. The ring flops end
# chains 70 and 71. In shift mode the ring mux gives them the core clock through a shorter
# branch, so a core flop launching into a ring flop has hold to spare, and never the reverse.
set scan_groups {
    {clocks {clk_core clk_hit clk_bx} chains {64 65 66 67 68 69 70 71 72}}
    {clocks {clk_ring} chains {70 71}}
}
set chain_limit 600
