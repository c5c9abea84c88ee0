# The tree builder may clock the sectors anywhere inside this bound after the top's register
# mean, and their paths to ports lose that lateness (0.14 ns at a bound of 0.3 ns). At 0.2 ns
# the sectors' registers came within 0.12 ns of the mean, for 92 more clock buffers.
set tree_skew 0.2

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
