source [file join [file dirname [info script]] common.tcl]

# DESIGN
read_libraries
read_verilog $results/1_synth.v
link_design $level
read_timing

# CELL AREA AFTER SCAN REPLACEMENT
set db [ord::get_db]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[dict exists $scan_equivalent [$master getName]]} {
        set master [$db findMaster [dict get $scan_equivalent [$master getName]]]
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "Standard-cell area with scan flops: %.0f um2" $cell_area]

# OUTLINE
source $level_dir/floorplan.tcl

# TRACKS
# Metal1 to Metal5 tracks follow the cells' grid (0.48 across, 0.42 along the rows).
make_tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# MACROS
source $level_dir/macros.tcl
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Pins are 0.22 um wide, wider than the router's via pads (0.21 um on Metal2 and Metal3, 5 nm over
# the wire on each side) and on the 5 nm grid; neighbouring pins stand two tracks apart. The
# abstract keeps every obstruction a spacing away from the pins, so the level above may route
# beside a pin inside the outline, and a pad standing over a minimum-width pin left a notch of
# 55 to 130 nm against such a wire: 85 Metal2 and 3 Metal3 faults in the merged layout, none of
# which the router saw.
# Their length stays 0.72 um, which the wider pin would otherwise shorten off the grid.
set_pin_thick_multiplier -hor_multiplier 1.1 -ver_multiplier 1.1
set_pin_length -hor_length 0.72 -ver_length 0.72
set_level_layers
source $level_dir/pins.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 20

# MACRO CHECK
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[$db getTech] getManufacturingGrid]
set macros [macro_instances]
foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        stage_failed "macro $name is not fixed in place"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        stage_failed "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        stage_failed "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            stage_failed "macros $name and [$other getName] overlap"
        }
    }
}
puts "Macros placed: [llength $macros]"

save_stage 2_floorplan
