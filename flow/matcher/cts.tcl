set tree_skew 0.3

# The three gates of the clock root start each branch at the same point; the branches are
# balanced behind them.
set balanced_roots {
    clk_core u_clock_root/u_core_gate/u_cell/GCLK
    clk_hit u_clock_root/u_hit_gate/u_cell/GCLK
    clk_bx u_clock_root/u_bx_gate/u_cell/GCLK
}
set balance_buffer sg13g2_buf_2

# trk_ready reaches the output registers with 35% of the period left, counted from the mean
# arrival; the tree clocked them up to 0.6 ns before it. Much later, its hold budget of 0 ns
# draws hold buffers onto the same path (0.4 ns did).
set late_port_registers {clk_core u_track_output/*}
set late_port_margin 0.2
