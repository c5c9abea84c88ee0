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

# Where a pin is on the die: its access point, or the middle of its instance
proc pin_location {pin} {
    set term [[ord::get_db_block] findITerm [get_full_name $pin]]
    lassign [$term getAvgXY] found x y
    if {!$found} {
        set box [[$term getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

# The point of a row, within reach of x and y, nearest to the point toward which it is sought
proc nearest_row_point {x y toward_x toward_y reach} {
    set best {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {max([$box xMin] - $x, 0, $x - [$box xMax]) > $reach} continue
        if {max([$box yMin] - $y, 0, $y - [$box yMax]) > $reach} continue
        set px [expr {min(max($toward_x, [$box xMin] + [dbu 5]), [$box xMax] - [dbu 5])}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [expr {abs($px - $toward_x) + abs($py - $toward_y)}]
        if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $px $py] }
    }
    lrange $best 1 2
}

# CLOCK TRUNKS
# A level whose tree must cross a region without rows names the span beyond which a clock net is
# a trunk, and the spacing that such a net is routed with (clock_trunk_rule: span in um, then
# create_ndr's -spacing). No repeater can stand on the way, and the wire's resistance sets the
# slew at its far end; sign-off's extraction gives a wider wire the resistance of a narrow one,
# so the rule keeps the kit's width and widens only the spacing, which lowers the coupling.
set trunks 0
if {[info exists clock_trunk_rule]} {
    lassign $clock_trunk_rule span spacings
    create_ndr -name clock_trunk -spacing $spacings
    foreach net [[ord::get_db_block] getNets] {
        set driver [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == output"]
        if {![llength $driver] || [get_property $driver clocks] eq ""} continue
        set box [$net getTermBBox]
        if {max([microns [$box dx]], [microns [$box dy]]) < $span} continue
        assign_ndr -ndr clock_trunk -net [$net getName]
        puts [format "Clock trunk %s: %.0f x %.0f um" [$net getName] [microns [$box dx]] [microns [$box dy]]]
        incr trunks

        # The slew at the far end grows with the square of the wire, so each buffer that the trunk
        # feeds moves to the rows' point nearest its driver. The tree builder had left one 74 um
        # east and 140 um north of that point (0.364 ns against 0.266 ns at an aligned trunk).
        lassign [pin_location $driver] driver_x driver_y
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            if {[[$inst getMaster] isBlock] || ![string match clkbuf* [$inst getName]]} continue
            lassign [pin_location [get_pins [$inst getName]/[[$term getMTerm] getName]]] load_x load_y
            set point [nearest_row_point $load_x $load_y $driver_x $driver_y [dbu 300]]
            if {![llength $point]} continue
            lassign $point x y
            $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
            $inst setPlacementStatus PLACED
            puts [format "Clock trunk end %s: from %.1f, %.1f to %.1f, %.1f um" [$inst getName] \
                [microns $load_x] [microns $load_y] [microns $x] [microns $y]]
        }
    }
    detailed_placement
}
puts "Clock trunks on the wide-spacing rule: $trunks"

# CLOCK PORTS
# The port's driver sees the wire to the tree's first buffer, which the tree builder had put
# 0.9 mm away at the top (0.328 ns at its input). A level that sets clock_port_buffers moves that
# buffer to the rows' point nearest the port.
foreach port [get_ports -quiet *] {
    if {![info exists clock_port_buffers]} break
    if {[get_property $port direction] ne "input" || [get_property $port clocks] eq ""} continue
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $port]]]
    if {$net eq "NULL"} continue
    set bterm [lindex [$net getBTerms] 0]
    lassign [$bterm getFirstPinLocation] found port_x port_y
    if {!$found} continue
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![string match clkbuf* [$inst getName]]} continue
        lassign [pin_location [get_pins [$inst getName]/[[$term getMTerm] getName]]] load_x load_y
        set point [nearest_row_point $port_x $port_y $port_x $port_y [dbu 300]]
        if {![llength $point]} continue
        lassign $point x y
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
        $inst setPlacementStatus PLACED
        puts [format "Clock port %s: %s from %.1f, %.1f to %.1f, %.1f um" [get_full_name $port] [$inst getName] \
            [microns $load_x] [microns $load_y] [microns $x] [microns $y]]
    }
}
detailed_placement

# CLOCK SLEW
# Each clock net with a pin over clock_slew_target on the placement's estimates has its driver
# made one size larger, for up to four rounds: once on the tree as built, before the clocks are
# balanced, and again on the buffers that the steps below add. The target lies under the
# constraints' limit by what routing and sign-off's extraction added on earlier layouts. The
# ECO stage sizes again on the routed database.
#
# A level that names clock_split_buffer also splits a net whose driver is already the largest of
# its kind: the loads over the target get that buffer in front of them, half way from the driver
# to them, where a row lies within 20 um of that point. Elsewhere, as across the top's sector
# column, the pin is only listed.
proc near_row {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
        set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
        if {$dx <= [dbu 20] && $dy <= [dbu 20]} { return 1 }
    }
    return 0
}

proc split_clock_nets {limit buffer} {
    set block [ord::get_db_block]
    set far_pins {}
    foreach {pin slew} [clock_slew_over $limit] {
        if {[get_property $pin direction] ne "input"} continue
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {![llength $driver]} continue
        if {[larger_cell [get_property [get_cells -of_objects $driver] ref_name]] ne ""} continue
        dict lappend far_pins [get_full_name $driver] $pin
    }
    set split 0
    dict for {driver pins} $far_pins {
        lassign [pin_location [get_pins $driver]] driver_x driver_y
        set sum_x 0
        set sum_y 0
        foreach pin $pins {
            lassign [pin_location $pin] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {($driver_x + $sum_x / [llength $pins]) / 2}]
        set y [expr {($driver_y + $sum_y / [llength $pins]) / 2}]
        if {![near_row $x $y]} {
            # Half way lies over the rowless span, so several far loads share one buffer at the rows'
            # point nearest the driver instead, and only its input stays at the far end of the wire.
            if {[llength $pins] < 2} continue
            set point [nearest_row_point [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}] \
                $driver_x $driver_y [dbu 300]]
            if {![llength $point]} continue
            lassign $point x y
        }
        set cell [insert_buffer -buffer_cell $buffer -load_pins $pins -buffer_name clock_split -net_name clock_split]
        set inst [$block findInst [get_full_name [get_cells $cell]]]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        puts [format "Clock split %s after %s for %d loads, at %.1f, %.1f um" [$inst getName] $driver \
            [llength $pins] [microns $x] [microns $y]]
        incr split
    }
    return $split
}

proc size_clock_drivers {when} {
    set upsized 0
    set split 0
    set stuck {}
    for {set round 1} {$round <= 4} {incr round} {
        lassign [upsize_clock_drivers $::clock_slew_target] changed stuck
        foreach {name from to} $changed { puts "Clock slew $when, round $round: $name from $from to $to" }
        set added 0
        if {![llength $changed] && [llength $stuck] && [info exists ::clock_split_buffer]} {
            set added [split_clock_nets $::clock_slew_target $::clock_split_buffer]
            incr split $added
        }
        if {![llength $changed] && !$added} break
        incr upsized [expr {[llength $changed] / 3}]
        detailed_placement
        estimate_parasitics -placement
    }
    puts "Clock drivers made larger $when: $upsized; clock nets split: $split"
    foreach line $stuck { puts "Clock pin over $::clock_slew_target ns with no larger driver: $line" }
}
size_clock_drivers "on the tree"

# BALANCE
# The tree builder balances each clock on its own. Clocks that must arrive together get buffers
# at their roots until their mean arrival at the slow corner is within half a buffer of the
# latest one's. balanced_roots names each clock's root: a port or the pin that drives its tree.
proc root_net {name} {
    set port [get_ports -quiet $name]
    if {[llength $port]} { return [get_full_name [get_nets -of_objects $port]] }
    get_full_name [get_nets -of_objects [get_pins $name]]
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
        set last_balance($clock) [get_full_name [get_cells $buffer]]
        incr added
        incr count
        estimate_parasitics -placement
        set latency($clock) [lindex [clock_latency $clock slow] 1]
        set step [expr {$latency($clock) - $before}]
    }
}
puts "Balance buffers added: $added"

# TRIM
# A whole buffer is a coarse step (about 0.11 ns at the slow corner), and a clock can end up to
# half of one from its aim. A level that names balance_trim_cells has the last balance buffer of
# each clock, the one nearest the root's driver, take the cell of that list that brings the
# clock's mean arrival nearest its aim, among those that keep the buffer's own pins under
# clock_slew_target.
if {[info exists balance_trim_cells]} {
    foreach {clock root} $balanced_roots {
        if {![info exists last_balance($clock)]} continue
        set name $last_balance($clock)
        set aim [expr {$latest - [lead_of $clock]}]
        set best [list [expr {abs($latency($clock) - $aim)}] [get_property [get_cells $name] ref_name] $latency($clock)]
        unset_dont_touch [get_cells $name]
        foreach cell $balance_trim_cells {
            replace_cell $name $cell
            estimate_parasitics -placement
            set slews [lmap pin [get_pins -of_objects [get_cells $name]] { get_property $pin slew_max }]
            if {[tcl::mathfunc::max {*}$slews] > $clock_slew_target} continue
            set arrival [lindex [clock_latency $clock slow] 1]
            if {abs($arrival - $aim) < [lindex $best 0]} { set best [list [expr {abs($arrival - $aim)}] $cell $arrival] }
        }
        replace_cell $name [lindex $best 1]
        set_dont_touch [get_cells $name]
        estimate_parasitics -placement
        set latency($clock) [lindex [clock_latency $clock slow] 1]
        puts [format "Balance trim %s: %s, mean arrival %.3f ns against an aim of %.3f ns" $clock [lindex $best 1] $latency($clock) $aim]
    }
}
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

# EARLY REGISTERS
# The ECO stage checks the same floor again on the routed database.
if {[info exists early_register_floor]} {
    floor_early_registers 1
    detailed_placement
    estimate_parasitics -placement
}

# PARTITION CLOCK PINS
# A partition's paths between its clocks are signed off with its clock pins arriving together.
# The tree balances each clock's mean arrival at the top's registers, and a partition's pins
# arrive wherever its timing view and the tree's skew bound put them. A level that names
# partition_clock_pins (the partition's cell, the pin of the clock that the others feed, and
# those others) has each partition's pins compared by mean arrival at the slow corner: where one
# of the others arrives after the first, the first gets balance buffers in front of it until none
# does. The comparison is on the placement's estimates, not on sign-off's extraction, so a pin
# just after the first still gets a buffer.
set partition_delayed 0
if {[info exists partition_clock_pins]} {
    lassign $partition_clock_pins master first others
    set partitions [lsort [lmap inst [get_cells -hierarchical -filter "ref_name == $master" *] { get_full_name $inst }]]
    if {![llength $partitions]} { stage_failed "no instance of $master" }
    foreach inst $partitions {
        set first_pin [get_pins $inst/$first]
        for {set count 0} {1} {incr count} {
            set arrival [clock_pin_arrival $first_pin $first]
            set latest $arrival
            set text [format "%s %.3f" $first $arrival]
            foreach other $others {
                set other_arrival [clock_pin_arrival [get_pins $inst/$other] $other]
                set latest [expr {max($latest, $other_arrival)}]
                append text [format ", %s %.3f" $other $other_arrival]
            }
            puts "Partition clock pins of $inst (ns): $text"
            if {$latest - $arrival <= 0.01} break
            if {$count == 6} { stage_failed "six buffers in front of $inst/$first did not bring it to its other clock pins" }
            set buffer [insert_buffer -buffer_cell $balance_buffer -load_pins $first_pin \
                -buffer_name partition_clock_delay -net_name partition_clock_delay]
            set_dont_touch $buffer
            incr partition_delayed
            estimate_parasitics -placement
        }

        # A level that names partition_pin_lead (a pin and the most it may arrive ahead of the
        # first) delays a pin that the tree brought further ahead, since every register behind
        # it widens the shift clock's spread over the chip by as much.
        if {![info exists partition_pin_lead]} continue
        foreach {other limit} $partition_pin_lead {
            set other_pin [get_pins $inst/$other]
            for {set count 0} {1} {incr count} {
                set lead [expr {[clock_pin_arrival $first_pin $first] - [clock_pin_arrival $other_pin $other]}]
                puts [format "Partition clock pin %s/%s: %.3f ns ahead of %s" $inst $other $lead $first]
                if {$lead <= $limit} break
                if {$count == 3} { stage_failed "three buffers in front of $inst/$other did not bring it within $limit ns of $first" }
                set buffer [insert_buffer -buffer_cell $balance_buffer -load_pins $other_pin \
                    -buffer_name partition_clock_delay -net_name partition_clock_delay]
                set_dont_touch $buffer
                incr partition_delayed
                estimate_parasitics -placement
            }
        }
    }
    detailed_placement
    estimate_parasitics -placement
}
puts "Partition clock pin buffers added: $partition_delayed"
size_clock_drivers "on the added buffers"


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
