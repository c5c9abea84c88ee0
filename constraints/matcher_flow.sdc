# CLOCKS
create_clock -name clk_core -period 7.35 [get_ports clk_core]

# The divided clocks are declared on the clock gates' outputs. Their edges are core edges, so
# every path among the three clocks is timed as a synchronous one.
create_generated_clock -name clk_hit -source [get_ports clk_core] -edges {1 2 5} \
    [get_pins u_clock_root/u_hit_gate/u_cell/GCLK]
create_generated_clock -name clk_bx -source [get_ports clk_core] -edges {1 2 9} \
    [get_pins u_clock_root/u_bx_gate/u_cell/GCLK]

create_clock -name clk_ring -period 100.0 [get_ports clk_ring]

# The ring mux passes the core clock only in shift mode, which has constraints of its own. The
# flow times the ring flops on clk_ring alone.
set_case_analysis 0 [get_pins u_clock_root/u_ring_mux/u_cell/S]

set_clock_uncertainty -setup 0.221 [get_clocks clk_core]
set_clock_uncertainty -setup 0.441 [get_clocks clk_hit]
set_clock_uncertainty -setup 0.882 [get_clocks clk_bx]
set_clock_uncertainty -setup 3.0 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [all_clocks]

# CLOCK SLEW
# Sign-off holds clock pins to 150 ps at the typical corner. The tree's cells switch 1.54 times
# slower at the slow corner with the same load, so every pin of the clock network is held to
# 0.23 ns at each corner, which binds at the slow one.
set_max_transition 0.23 -clock_path [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.030 [get_ports {trk_data[*] trk_valid}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# West edge: hits from the link deframers
set hit [at_mean_arrival clk_hit]
set hit_inputs [get_ports {hit_x_* hit_u_* hit_v_*}]
set_input_delay {*}$hit -max 6.615 $hit_inputs
set_input_delay {*}$hit -min 0.0 $hit_inputs

# East edge: triplets to track fit, across the readout channel
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 4.7775 [get_ports trk_ready]
set_input_delay {*}$core -min 0.0 [get_ports trk_ready]
set_output_delay {*}$core -max 4.7775 [get_ports {trk_data[*] trk_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {trk_data[*] trk_valid}]

# North edge: trigger link. bx_bcr changes exactly 40% into the bunch.
set bx [at_mean_arrival clk_bx]
set_input_delay {*}$bx -max 11.76 [get_ports bx_bcr]
set_input_delay {*}$bx -min 11.76 [get_ports bx_bcr]
set_output_delay {*}$bx -max 11.76 [get_ports {bx_frame[*]}]
set_output_delay {*}$bx -min 0.0 [get_ports {bx_frame[*]}]

# South edge: register ring
set ring [at_mean_arrival clk_ring]
set_input_delay {*}$ring -max 50.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring -max 50.0 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_data[*] ring_out_valid}]

# South edge: scan, timed on the core clock so that the chains and the enable tree are repaired
# for setup and hold like core paths.
set_input_delay {*}$core -max 3.675 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 3.675 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
set_input_delay {*}$core -max 0.0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en scan_mode}]

# The enable changes only under the 40 ns scan clock, and shift mode gives it 20 ns from the port
# to the sectors' pins and the top's flops of every clock. The flow bounds it to the same 20 ns,
# and keeps hold on the launching edge as shift mode does. Functional mode holds it constant and
# sets scan_held, which leaves the bound out.
if {![info exists scan_held]} {
    set_max_delay 20.0 -from [get_ports scan_en]
}

# TRIGGER LINK
# bx_bcr is launched 40% into the bunch, so the core flop first samples it on the second core
# edge after the bunch edge: setup on that edge, hold against the edge before it.
set_multicycle_path -setup 2 -from [get_ports bx_bcr]
set_multicycle_path -hold 1 -from [get_ports bx_bcr]

# REGISTER RING CROSSINGS
# Ring writes and reads cross by a request/acknowledge handshake with held data and two-flop
# synchronizers. A path across is bounded by one core period without clock latency, and the
# destination's synchronizers make hold meaningless.
set_max_delay -ignore_clock_latency 7.35 -from [get_clocks clk_ring] -to [get_clocks {clk_core clk_hit clk_bx}]
set_max_delay -ignore_clock_latency 7.35 -from [get_clocks {clk_core clk_hit clk_bx}] -to [get_clocks clk_ring]
# The handshake and the synchronizers, not hold, decide what is captured across.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks {clk_core clk_hit clk_bx}]
set_false_path -hold -from [get_clocks {clk_core clk_hit clk_bx}] -to [get_clocks clk_ring]

# RESETS
# rst_n and ring_rst_n are asserted asynchronously and released through synchronizers, so only a
# bound on their wire to the clear pins is kept. rst_n also clears the core reset's release
# registers, whose data input is the synchronizer's output and still low when rst_n rises.
set_max_delay -ignore_clock_latency 7.35 -from [get_ports {rst_n ring_rst_n}]
# Release is synchronized, so no hold relation to any clock exists at these ports.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
