set tree_skew 0.15

# The three clocks enter at their own ports and are balanced to each other.
set balanced_roots {clk_core clk_core clk_hit clk_hit clk_bx clk_bx}
set balance_buffer sg13g2_buf_2
