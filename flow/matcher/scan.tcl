# The top's own eight chains, 32 to 39; chains 0 to 31 belong to the sectors. The ring flops
# get a chain of their own, since they shift on a different clock tree.
set scan_groups {
    {clocks {clk_core clk_hit clk_bx} chains {32 33 34 35 36 37 38}}
    {clocks {clk_ring} chains {39}}
}
set chain_limit 600
