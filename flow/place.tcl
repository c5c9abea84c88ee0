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
detailed_placement

# RESET TREES
# Repair buffers a reset net of several hundred loads spread over 2 to 3 mm into a chain: the x
# lane's release register reached its flops through 25 buffers in series and the derandomizer's
# through 55, and recovery missed by 0.43 and 5.7 ns. Each register named in reset_tree_drivers
# drives a tree instead. Its loads are split by place into groups of at most reset_tree_fanout,
# each driven by a buffer at the group's centre, and so on up to a strong buffer beside the
# register. The tree's nets are kept from repair, which would chain them again; their wires are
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
