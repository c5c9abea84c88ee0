# Functional constraints with clk_hit held back, so that every crossing pair of clk_hit misses at
# both corners. A source latency on a generated clock replaces the propagated one from the clk_core
# pin to its gate (0.85 ns slow and 0.32 ns fast at commit 10b11c6), so 2.0 ns puts clk_hit about
# 1.15 ns (slow) and 1.68 ns (fast) behind clk_core.
source [file join [file dirname [info script]] ../../constraints/matcher_func.sdc]
set_clock_latency -source 2.0 [get_clocks clk_hit]
