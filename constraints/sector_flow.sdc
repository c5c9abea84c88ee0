# CLOCKS
create_clock -name clk_core -period 7.35 [get_ports clk_core]

# clk_hit and clk_bx are clk_core pulses passed by the top's clock gates, so each stays high for
# half a core period whatever its own period.
create_clock -name clk_hit -period 14.70 -waveform {0 3.675} [get_ports clk_hit]
create_clock -name clk_bx -period 29.40 -waveform {0 3.675} [get_ports clk_bx]

set_clock_uncertainty -setup 0.221 [get_clocks clk_core]
set_clock_uncertainty -setup 0.441 [get_clocks clk_hit]
set_clock_uncertainty -setup 0.882 [get_clocks clk_bx]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The top drives the three clock pins from different clock gates and balances them to within
# about 0.25 ns (its crossing skew check). Hold between the three clocks inside the sector keeps
# 0.3 ns in hand for that. Setup between them keeps the capturing clock's own uncertainty and
# 0.2 ns more: the top's trees behind the three gates are separate, so the 5% derates act on each
# of them without common-path credit, and flat timing of the whole chip read 0.17 to 0.20 ns of
# launch-after-capture at a sector's pins on a clk_bx to clk_core path that the sector alone saw
# with aligned edges.
set crossing_skew_setup 0.2
set capture_setup {clk_core 0.221 clk_hit 0.441 clk_bx 0.882}
foreach {from to} {clk_core clk_hit clk_core clk_bx clk_hit clk_core clk_hit clk_bx clk_bx clk_core clk_bx clk_hit} {
    set_clock_uncertainty -setup [expr {[dict get $capture_setup $to] + $crossing_skew_setup}] \
        -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -hold 0.3 -from [get_clocks $from] -to [get_clocks $to]
}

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

# A chain output on the south edge faces a channel without rows, where the top's wire runs up to
# about 1.1 mm to a buffer at the channel's end (316 fF on one routed top), so the sector sizes its
# drivers for that load.
set_load 0.320 [get_ports {scan_out[*]}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# The hit words come from the top's filing registers on clk_core, one core period before the
# clk_hit edge that takes them into the port registers, across the top's whole height. The top
# takes 4.6 ns of that period and the sector keeps what is left after the crossing's
# uncertainty, about 2.1 ns, for its port registers. The hit reset comes from a clk_hit
# register and keeps half the clk_hit period.
set hit [at_mean_arrival clk_hit]
set core [at_mean_arrival clk_core]
set hit_words [get_ports {in_x_* in_u_* in_v_*}]
set_input_delay {*}$core -max 4.6 $hit_words
set_input_delay {*}$core -min 0.0 $hit_words
set_input_delay {*}$hit -max 7.35 [get_ports rst_hit_n]
set_input_delay {*}$hit -min 0.0 [get_ports rst_hit_n]

set bx [at_mean_arrival clk_bx]
set bx_inputs [get_ports {bx_number[*] rst_bx_n}]
set_input_delay {*}$bx -max 14.70 $bx_inputs
set_input_delay {*}$bx -min 0.0 $bx_inputs
set_output_delay {*}$bx -max 14.70 [get_ports {count_value[*] count_bin[*]}]
set_output_delay {*}$bx -min 0.0 [get_ports {count_value[*] count_bin[*]}]

set core [at_mean_arrival clk_core]
set core_inputs [get_ports {cfg_* trip_ready rst_core_n}]
set core_outputs [get_ports {trip_data[*] trip_valid trip_done stat_*}]
set_input_delay {*}$core -max 3.675 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 3.675 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Scan ports are timed on the core clock so that the chains and the enable tree are repaired for
# setup and hold like core paths. The chain ports leave a fifth of the period inside, since the
# top's wires to its south-edge scan ports take the rest. The enable is constant in functional
# mode, and shift mode gives it half a 40 ns period; here it gets a whole core period.
set_input_delay {*}$core -max 5.88 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 5.88 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
set_input_delay {*}$core -max 0.0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en scan_mode}]
