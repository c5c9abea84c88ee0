# Eight chains of the three core-family clocks, on scan_in[0..7] and scan_out[0..7]. The fill
# counts alone are 2,304 flops, so four chains would pass the 600-flop limit.
set scan_groups {
    {clocks {clk_core clk_hit clk_bx} chains {0 1 2 3 4 5 6 7}}
}
set chain_limit 600
