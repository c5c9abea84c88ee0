# Functional constraints with 3 ns of setup uncertainty on clk_core, which no path meets.
source [file join [file dirname [info script]] ../../constraints/matcher_func.sdc]
set_clock_uncertainty -setup 3.0 [get_clocks clk_core]
