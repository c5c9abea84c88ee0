# TREE PLAN
# Leaves drive eight register or SRAM clock pins, the kit's fanout limit, from sg13g2_buf_4, and
# sg13g2_buf_8 joins them in about five levels under one sg13g2_buf_16 at each clock pin. The
# clock network is held to 0.23 ns of slew by the constraints, and leaves aim at about 0.1 ns.
# Buffers alone: with inverters in its list the builder traded skew for slack in 2,713 cells of
# two to five sinks each, 6.6 mW more than a balanced tree of 1,334 (commit 772f918).
set tree_plan {
    -sink_clustering_size 8
    -sink_clustering_buffer sg13g2_buf_4
    -buf_list {sg13g2_buf_4 sg13g2_buf_8}
    -root_buf sg13g2_buf_16
    -apply_ndr none
}
set tree_skew 0.15

# The three clocks enter at their own ports and are balanced to each other.
set balanced_roots {clk_core clk_core clk_hit clk_hit clk_bx clk_bx}
# The tree builder puts clk_core's root at the middle of the sector, 560 um from its port, and a
# balance buffer goes in at the port. With a sg13g2_buf_4 there the root's input has a slew of
# about 0.17 ns at the slow corner, with a sg13g2_buf_2 0.30 ns, over the 0.23 ns limit.
set balance_buffer sg13g2_buf_4

# Clock pins are held to 0.23 ns; the tree's drivers are sized for 0.20 ns on the placement's
# estimates.
set clock_slew_target 0.20

# The sector's paths from clk_hit and clk_bx registers into clk_core registers carry the most
# uncertainty and bind its setup, so the divided clocks arrive before clk_core. clk_hit's lead is
# taken from the paths from clk_core registers and ports into clk_hit registers, so it is the
# smaller. A balance buffer is a step of about 0.11 ns, so the last one of each clock takes the
# cell of balance_trim_cells that brings its clock nearest its aim.
set balance_lead {clk_hit 0.12 clk_bx 0.2}
set balance_trim_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
