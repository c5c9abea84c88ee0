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
