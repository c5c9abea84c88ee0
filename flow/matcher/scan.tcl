# The top's own eight chains, 64 to 71; chains 0 to 63 belong to the sectors. The ring flops
# get a chain of their own, since they shift on a different clock tree.
set scan_groups {
    {clocks {clk_core clk_hit clk_bx} chains {64 65 66 67 68 69 70}}
    {clocks {clk_ring} chains {71}}
}
set chain_limit 600
