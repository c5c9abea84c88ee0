# Sixteen chains of the three core-family clocks, on scan_in[0..15] and scan_out[0..15]. The
# sector holds about 7,300 flops, so eight chains would pass the 600-flop limit.
set scan_groups {
    {clocks {clk_core clk_hit clk_bx} chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}}
}
set chain_limit 600
set scan_exclude {}
