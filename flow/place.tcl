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
# The placer leaves a register whose one wide net spans a whole region next to its driver, so a
# reset release register fed from the clock root stayed in the west strip and its net crossed the
# die. The registers named in centred_registers go to the median of their loads instead.
if {[info exists centred_registers]} {
    set centred 0
    foreach pattern $centred_registers {
        set matched 0
        foreach inst [$block getInsts] {
            if {![string match $pattern [$inst getName]]} continue
            incr matched
            set xs {}
            set ys {}
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                foreach load [[$output getNet] getITerms] {
                    if {![$load isInputSignal]} continue
                    lassign [$load getAvgXY] found x y
                    if {$found} {
                        lappend xs $x
                        lappend ys $y
                    }
                }
            }
            if {![llength $xs]} { stage_failed "[$inst getName] has no placed load" }
            set middle [expr {[llength $xs] / 2}]
            $inst setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
            incr centred
        }
        if {!$matched} { stage_failed "no instance matches $pattern" }
    }
    puts "Registers moved among their loads: $centred"
}
detailed_placement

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
