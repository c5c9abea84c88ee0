# TREE PLAN
# As in the sector: leaves of eight sinks on sg13g2_buf_4, buffers alone above them and
# sg13g2_buf_16 at each root. Trunks cross corridors without rows, where only sg13g2_buf_16
# keeps the slew limit over the gap.
set tree_plan {
    -sink_clustering_size 8
    -sink_clustering_buffer sg13g2_buf_4
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    -root_buf sg13g2_buf_16
    -apply_ndr none
}

# The tree builder may clock the sectors anywhere inside this bound after the top's register
# mean, and their paths to ports lose that lateness (0.14 ns at a bound of 0.3 ns). The bound
# also sets how far the shift clock, which reaches every register through the three gates,
# spreads over the whole chip: a looser bound let the sectors' registers come later than the
# top's, and at 0.1 ns the spread stays under its 0.7 ns limit.
set tree_skew 0.1

# The three gates of the clock root start each branch at the same point; the branches are
# balanced behind them.
set balanced_roots {
    clk_core u_clock_root/u_core_gate/u_cell/GCLK
    clk_hit u_clock_root/u_hit_gate/u_cell/GCLK
    clk_bx u_clock_root/u_bx_gate/u_cell/GCLK
}
set balance_buffer sg13g2_buf_2

# The ring mux passes clk_core to the ring node's flops in shift mode, straight from the port.
# Its core input is delayed until they arrive with the core registers.
set shift_branches {u_clock_root/u_ring_mux/u_cell/A1 u_clock_root/u_ring_mux/u_cell/A0 clk_ring}

# Inside a sector, paths from clk_bx and clk_hit registers to clk_core registers are signed off
# with the three clock pins arriving together, and the sector's constraints allow the top's
# separate trees 0.2 ns of launch after capture between its pins, which the 5% derates take with
# no common path. The top's tree balances each clock's mean arrival at the top's registers, and a
# sector's pins arrive wherever its timing view and the skew bound put them. clk_bx is balanced
# to arrive 0.2 ns and clk_hit 0.1 ns before clk_core at the top's registers, and the step that
# follows delays a sector's clk_core pin where one of its divided pins still arrives after it.
# A larger lead widens the spread of the shift clock, which passes all three gates and is held to
# 0.7 ns over the whole chip.
set balance_lead {clk_hit 0.1 clk_bx 0.2}
set partition_clock_pins {sector clk_core {clk_bx clk_hit}}

# The shift clock passes all three gates, so its spread over the chip is that of clk_core with the
# leads on top, and its earliest registers are those that the tree clocks furthest ahead
# (u_bunch_counter at 2.880 ns for a spread of 0.759 ns in the whole run of 01cd960; the clock
# root's and hit input's clk_hit registers and sector 1's clk_hit registers at 2.78 to 2.82 ns on
# a later placement). The top's own clk_bx and clk_hit registers more than 0.03 ns ahead of their
# clock's mean are delayed, as are a sector's divided pins that arrive ahead of its clk_core pin
# by more than their lead and half a balance buffer.
set early_register_floor {clk_bx 0.03 clk_hit 0.03}
set partition_pin_lead {clk_hit 0.16 clk_bx 0.26}

# trk_ready reaches the output registers with 35% of the period left, counted from the mean
# arrival; the tree clocked them up to 0.6 ns before it. Much later, its hold budget of 0 ns
# draws hold buffers onto the same path (0.4 ns did).
set late_port_registers {clk_core u_track_output/*}
set late_port_margin 0.2

# Clock pins are held to 0.23 ns; the tree's drivers are sized for 0.20 ns on the placement's
# estimates.
set clock_slew_target 0.20

# A net whose driver is already a sg13g2_buf_16 and whose far loads lie along a strip gets a
# second one half way. The placement's estimates read such a net about 0.045 ns under sign-off's
# extraction at the slow corner.
set clock_split_buffer sg13g2_buf_16

# The trunks from the clock root in the west strip to the east strip cross the sector column,
# 2.3 mm of Metal5 in a channel between two sectors, with no row on the way, and the plan keeps
# the channels plain. The wire's resistance, not the driver, sets the slew at the far end. Clock
# nets longer than 1 mm are routed with six times the kit's spacing on Metal4 and Metal5.
set clock_trunk_rule {1000.0 {Metal4:Metal5 *6}}

# The clock ports sit on the west edge, up to 0.9 mm from where the tree builder put the first
# buffer of each tree.
set clock_port_buffers 1
