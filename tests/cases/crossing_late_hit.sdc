# Functional constraints with clk_hit held back by 1 ns, so that every crossing pair misses.
source [file join [file dirname [info script]] ../../constraints/matcher_func.sdc]
set_clock_latency -source 1.0 [get_clocks clk_hit]
