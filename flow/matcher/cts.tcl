set tree_skew 0.3

# The three gates of the clock root start each branch at the same point; the branches are
# balanced behind them.
set balanced_roots {
    clk_core u_clock_root/u_core_gate/u_cell/GCLK
    clk_hit u_clock_root/u_hit_gate/u_cell/GCLK
    clk_bx u_clock_root/u_bx_gate/u_cell/GCLK
}
set balance_buffer sg13g2_buf_2
