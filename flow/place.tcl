source [file join [file dirname [info script]] common.tcl]
load_stage 6_stitched
source $level_dir/place.tcl
source $level_dir/repair.tcl
set_level_layers

# GLOBAL PLACEMENT
# Again from the first places, now with the chains' wires and timing weights.
global_placement -timing_driven -density $place_density -skip_io -incremental

# SRAM READ REGISTERS
# Read data leaves an SRAM about 5.2 ns into the 7.35 ns cycle, so the register that takes it, and
# the enable gates in front of it, are drawn to the data pin just outside the macro's halo.
set block [ord::get_db_block]
proc read_cone {net depth} {
    set cells {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[$inst isBlock]} continue
        lappend cells $inst
        if {[[$inst getMaster] isSequential] || $depth <= 1} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend cells {*}[read_cone [$output getNet] [expr {$depth - 1}]]
            }
        }
    }
    return $cells
}
set gap [dbu 12.0]
set drawn 0
foreach sram [macro_instances] {
    if {[[$sram getMaster] getName] ni $sram_masters} continue
    set box [$sram getBBox]
    foreach pin [$sram getITerms] {
        if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
        lassign [$pin getAvgXY] found x y
        if {!$found} continue
        set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $gap : [$box yMax] + $gap}]
        if {$x - [$box xMin] < [dbu 1]} { set x [expr {[$box xMin] - $gap}] }
        if {[$box xMax] - $x < [dbu 1]} { set x [expr {[$box xMax] + $gap}] }
        foreach inst [read_cone [$pin getNet] 3] {
            $inst setLocation $x $y
            incr drawn
        }
    }
}
puts "Cells drawn to SRAM read pins: $drawn"

# REGISTERS AMONG THEIR LOADS
if {[info exists centred_registers]} {
    centre_registers $centred_registers
}

# CLOCK ROOT
# The cells in clock_root_cells stand in a row beside the port clock_root_port, so that the
# branches behind them start at one point and the port's wire to them stays short. Left to the
# placer, each gate went toward its own loads, up to 930 um from the port, and the tree builder
# hung one of them behind a buffer of its own.
if {[info exists clock_root_cells]} {
    set port [$block findBTerm $clock_root_port]
    if {$port eq "NULL"} { stage_failed "no port $clock_root_port" }
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {[$box xMax] + [dbu $clock_root_inset]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach name $clock_root_cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { stage_failed "no instance $name for the clock root" }
        $inst setLocation $x $y
        set x [expr {$x + [[$inst getMaster] getWidth] + [dbu 2.0]}]
    }
    puts "Clock root cells beside $clock_root_port: [llength $clock_root_cells]"
}
detailed_placement

# RESET TREES
# Repair buffers a reset net of several hundred loads spread over 2 to 3 mm into a chain: the x
# lane's release register reached its flops through 25 buffers in series and the derandomizer's
# through 55, and recovery missed by 0.43 and 5.7 ns. Each register named in reset_tree_drivers
# drives a tree instead. Its loads are split by place into groups of at most reset_tree_fanout,
# each driven by a buffer at the group's centre, and so on up to a strong buffer beside the
# register. The tree's buffers and nets are kept from repair, which would chain them again; their wires are
# short at the leaves and few at the top, where a strong buffer drives them.
proc split_by_place {items size} {
    if {[llength $items] <= $size} { return [list $items] }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size] [split_by_place [lrange $sorted $half end] $size]]
}

if {[info exists reset_tree_drivers]} {
    set tree_buffers 0
    foreach pattern $reset_tree_drivers {
        set matched 0
        foreach inst [$block getInsts] {
            if {![string match $pattern [$inst getName]]} continue
            incr matched
            set items {}
            set driver ""
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set driver [$output getNet]
                foreach load [$driver getITerms] {
                    if {![$load isInputSignal]} continue
                    lassign [$load getAvgXY] found x y
                    if {!$found} { stage_failed "a load of [$inst getName] is not placed" }
                    lappend items [list $x $y [sta::db_to_sta_pin $load]]
                }
            }
            set tree {}
            while {[llength $items] > $reset_tree_fanout} {
                set next {}
                foreach group [split_by_place $items $reset_tree_fanout] {
                    set x [expr {round(double([::tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]]) / [llength $group])}]
                    set y [expr {round(double([::tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]]) / [llength $group])}]
                    set buffer [insert_buffer -buffer_cell $reset_tree_buffer -load_pins [lmap item $group { lindex $item 2 }] \
                        -location [list [microns $x] [microns $y]] -buffer_name reset_tree -net_name reset_tree]
                    lappend tree $buffer
                    lappend next [list $x $y [get_pins -of_objects $buffer -filter "direction == input"]]
                    incr tree_buffers
                }
                set items $next
            }
            lassign [$inst getLocation] x y
            set root [insert_buffer -buffer_cell $reset_tree_root -net [get_nets [$driver getName]] \
                -location [list [microns $x] [microns $y]] -buffer_name reset_root -net_name reset_root]
            lappend tree $root
            incr tree_buffers
            foreach buffer $tree {
                set_dont_touch $buffer
                set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
            }
        }
        if {!$matched} { stage_failed "no instance matches $pattern" }
    }
    puts "Reset tree buffers: $tree_buffers"
    detailed_placement
}

# REPAIR
# Every port gets a buffer of its own, so that its load and drive stay those of one cell. Setup is
# repaired here on placement wires, so that the report shows what the RTL and the
# floorplan leave; hold waits for the clock tree.
estimate_parasitics -placement
buffer_ports -inputs
buffer_ports -outputs -buffer_cell $output_buffer

# BLOCK OUTPUTS INTO CHANNELS
# A hardened block's output pin on its south or north edge faces a channel without rows. Repair
# put the pin's first buffer beside it and legalizing moved that to the nearer strip, whatever the
# side of the net's loads: sector 0's scan_out[7] leaves the middle of its south edge 4 um nearer
# the east strip than the west, its port lies south-west, and the net crossed the channel twice
# (3.7 mm) and missed its output budget by 0.43 ns. Each such pin now gets a buffer at the end of
# the channel on the side of its loads, in the nearest row, before repair.
proc row_end_beside {block x y side} {
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y < [$box yMin] - [dbu 20] || $y > [$box yMax] + [dbu 20]} continue
        if {$side eq "west" && [$box xMin] < $x} {
            set end [expr {min([$box xMax], $x)}]
            if {$best eq "" || $end > [lindex $best 0]} { set best [list $end [$box yMin]] }
        }
        if {$side eq "east" && [$box xMax] > $x} {
            set end [expr {max([$box xMin], $x)}]
            if {$best eq "" || $end < [lindex $best 0]} { set best [list $end [$box yMin]] }
        }
    }
    return $best
}
if {[info exists channel_exit_buffer]} {
    set exits 0
    set exit_width [[[ord::get_db] findMaster $channel_exit_buffer] getWidth]
    foreach inst [macro_instances] {
        if {[[$inst getMaster] getName] in $sram_masters} continue
        set box [$inst getBBox]
        foreach pin [$inst getITerms] {
            if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
            lassign [$pin getAvgXY] found x y
            if {!$found} continue
            if {abs($y - [$box yMin]) > [dbu 2] && abs($y - [$box yMax]) > [dbu 2]} continue
            set net [$pin getNet]
            set xs {}
            foreach load [$net getITerms] {
                if {$load eq $pin || ![$load isInputSignal]} continue
                lassign [$load getAvgXY] found lx ly
                if {$found} { lappend xs $lx }
            }
            foreach port [$net getBTerms] {
                lassign [$port getFirstPinLocation] found lx ly
                if {$found} { lappend xs $lx }
            }
            if {![llength $xs]} continue
            set sink [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set west [row_end_beside $block [$box xMin] $y west]
            set east [row_end_beside $block [$box xMax] $y east]
            if {$west eq "" || $east eq ""} { stage_failed "no row beside the channel of [$inst getName] at y [microns $y]" }
            set west_cost [expr {$x - [lindex $west 0] + abs($sink - [lindex $west 0])}]
            set east_cost [expr {[lindex $east 0] - $x + abs($sink - [lindex $east 0])}]
            if {$west_cost <= $east_cost} {
                lassign $west exit_x exit_y
                set exit_x [expr {$exit_x - $exit_width}]
            } else {
                lassign $east exit_x exit_y
            }
            insert_buffer -buffer_cell $channel_exit_buffer -net [get_nets [$net getName]] \
                -location [list [microns $exit_x] [microns $exit_y]] -buffer_name channel_exit -net_name channel_exit
            incr exits
        }
    }
    puts "Buffers at channel exits: $exits"
}

# An input with a tight budget and a wide fan-out starts from a strong buffer, which repair
# would otherwise leave at the smallest size for its single load at this stage. It is kept from
# later resizing, which took it back to the smallest size.
if {[info exists strong_inputs]} {
    foreach name $strong_inputs {
        foreach load [get_pins -of_objects [get_nets -of_objects [get_ports $name]] -filter "direction == input"] {
            set buffer [get_cells -of_objects $load]
            replace_cell $buffer $strong_input_buffer
            set_dont_touch $buffer
        }
    }
}
source $::env(REPAIR_PRICE)
repair_design {*}$design_margins
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
repair_timing -setup

# PORT DIODES
# A partition's abstract shows the level above only the gates behind each input pin, and the
# above level's wires to the pins run long through the corridors, where no diode can stand. A diode
# on each input just inside the edge puts diffusion on the pin in the abstract.
if {[info exists port_diodes] && $port_diodes} {
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set diodes 0
    foreach port [$block getBTerms] {
        if {[$port getIoType] ne "INPUT" || [string match clk_* [$port getName]]} continue
        set net [$port getNet]
        lassign [$port getFirstPinLocation] found x y
        if {$net eq "NULL" || !$found} continue
        set diode [odb::dbInst_create $block $diode_master port_diode_$diodes]
        [$diode findITerm A] connect $net
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr diodes
    }
    global_connect
    puts "Port diodes: $diodes"
}

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

check_constraints
save_stage 7_placed
write_verilog $results/7_placed.v
