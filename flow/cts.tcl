source [file join [file dirname [info script]] common.tcl]
set repair_corners {slow fast}
load_stage 7_placed
source $level_dir/cts.tcl
source $level_dir/repair.tcl
set_level_layers
estimate_parasitics -placement

# CLOCK TREE
# Each level's plan gives the cells, clusters and skew bound; the tree builder's own options for
# the bound come from TREE_OPTIONS.
if {[info exists ::env(TREE_OPTIONS)] && $::env(TREE_OPTIONS) ne ""} {
    source $::env(TREE_OPTIONS)
}
clock_tree_synthesis {*}$tree_plan
detailed_placement
set ::clock_tree_built 1
read_timing
estimate_parasitics -placement
report_clock_latencies

# BALANCE
# The tree builder balances each clock on its own. Clocks that must arrive together get buffers
# at their roots until their mean arrival at the slow corner is within half a buffer of the
# latest one's. balanced_roots names each clock's root: a port or the pin that drives its tree.
proc root_net {name} {
    set port [get_ports -quiet $name]
    if {[llength $port]} { return [get_full_name [get_nets -of_objects $port]] }
    get_full_name [get_nets -of_objects [get_pins $name]]
}

# A clock named in balance_lead is balanced to arrive that much before the others.
proc lead_of {clock} {
    if {[info exists ::balance_lead] && [dict exists $::balance_lead $clock]} {
        return [dict get $::balance_lead $clock]
    }
    return 0.0
}
set latest 0.0
foreach {clock root} $balanced_roots {
    set latency($clock) [lindex [clock_latency $clock slow] 1]
    set latest [expr {max($latest, $latency($clock) + [lead_of $clock])}]
}
# The first buffer can shorten the root's wire more than it adds, so a step that adds no delay
# is only an error once the root has taken a dozen.
set added 0
foreach {clock root} $balanced_roots {
    set step 0.0
    set count 0
    while {$latest - [lead_of $clock] - $latency($clock) > max($step, 0.0) / 2 + 0.01} {
        if {$count == 12} { stage_failed "twelve buffers at the root of $clock did not balance it" }
        set before $latency($clock)
        set buffer [insert_buffer -buffer_cell $balance_buffer -net [root_net $root] \
            -buffer_name ${clock}_balance -net_name ${clock}_balance]
        set_dont_touch $buffer
        incr added
        incr count
        estimate_parasitics -placement
        set latency($clock) [lindex [clock_latency $clock slow] 1]
        set step [expr {$latency($clock) - $before}]
    }
}
puts "Balance buffers added: $added"
detailed_placement
estimate_parasitics -placement
report_clock_latencies

# SHIFT-MODE BRANCHES
# A clock mux that passes clk_core only in shift mode takes it straight from the port, ahead of
# the core gate and the balance buffers, so in shift mode its registers would arrive that much
# before the core registers. Each mux input named in shift_branches gets buffers in front of it
# until its registers' shift arrival, the input's clk_core arrival plus their own tree behind the
# mux, is within half a buffer of the core registers' mean. Functional timing does not see them.
proc clock_pin_arrival {pin clock} {
    with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        stage_failed "no $clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}
set shifted 0
if {[info exists shift_branches]} {
    foreach {input own_input own_clock} $shift_branches {
        set target [lindex [clock_latency clk_core slow] 1]
        set behind [expr {[lindex [clock_latency $own_clock slow] 1] - [clock_pin_arrival [get_pins $own_input] $own_clock]}]
        set step 0.0
        for {set count 0} {1} {incr count} {
            set arrival [expr {[clock_pin_arrival [get_pins $input] clk_core] + $behind}]
            puts [format "Shift arrival behind %s: %.3f ns against the core mean %.3f ns" $input $arrival $target]
            if {$target - $arrival <= max($step, 0.0) / 2 + 0.01} break
            if {$count == 12} { stage_failed "twelve buffers in front of $input did not bring its branch to the core mean" }
            set buffer [insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins $input] \
                -buffer_name shift_balance -net_name shift_balance]
            set_dont_touch $buffer
            incr shifted
            estimate_parasitics -placement
            set step [expr {[clock_pin_arrival [get_pins $input] clk_core] + $behind - $arrival}]
        }
    }
    detailed_placement
    estimate_parasitics -placement
}
puts "Shift-mode branch buffers added: $shifted"

# PORT REGISTERS AFTER THE MEAN ARRIVAL
# Port budgets count from the registers' mean clock arrival. A register that takes a tight input
# budget and that the tree clocks before the mean loses the difference, so the registers named in
# late_port_registers get buffers in front of their clock pins, one leaf net at a time, until they
# arrive at least late_port_margin after the mean. Their outputs go straight to ports and keep
# ample slack; their inputs' hold budgets bound the margin.
proc pin_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}
set delayed 0
if {[info exists late_port_registers]} {
    foreach {clock pattern} $late_port_registers {
        set target [expr {[lindex [clock_latency $clock slow] 1] + $late_port_margin}]
        set by_net {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {![string match $pattern [get_full_name [$pin instance]]]} continue
            dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
        }
        if {![dict size $by_net]} { stage_failed "no register of $clock matches $pattern" }
        dict for {net pins} $by_net {
            for {set step 0} {$step < 12} {incr step} {
                set early [tcl::mathfunc::min {*}[lmap pin $pins { pin_arrival $pin }]]
                if {$early >= $target} break
                set buffer [insert_buffer -buffer_cell $balance_buffer -load_pins $pins \
                    -buffer_name port_clock_delay -net_name port_clock_delay]
                set_dont_touch $buffer
                incr delayed
                estimate_parasitics -placement
            }
        }
    }
    detailed_placement
    estimate_parasitics -placement
}
puts "Port register clock buffers added: $delayed"

# REPAIR
source $::env(REPAIR_PRICE)
repair_design {*}$design_margins
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

report_clock_latencies
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
check_constraints
save_stage 8_cts
