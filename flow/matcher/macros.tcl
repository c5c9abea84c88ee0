# SECTORS
# Sector 0 is at the north. Each sector's west edge meets the dispatch buses and its east edge the
# merge, so none is turned.
set core_left $margin_x
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]
set core_right [expr {$margin_x + $core_width}]
set column_left [expr {$core_left + $west_width + $west_corridor}]
set column_right [expr {$column_left + $sector_width}]

proc snap {value step origin} {
    expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

foreach inst [instances_of sector] {
    if {![regexp {u_sector([0-3])$} [$inst getName] -> index]} {
        stage_failed "sector instance [$inst getName] has no number"
    }
    set y [expr {$core_top - ($index + 1) * $sector_height - $index * $channel}]
    place_macro -macro_name [$inst getName] -location [list $column_left $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# Over a sector the top routes on TopMetal1 alone. The sector's abstract shows its lower layers in
# detail, so their gaps are closed here, a little inside its edge where its pins are reached.
set tech [[ord::get_db] getTech]
foreach inst [instances_of sector] {
    set box [$inst getBBox]
    set inset [dbu 2.0]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        odb::dbObstruction_create [ord::get_db_block] [$tech findLayer $layer] \
            [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
            [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
    }
}

# OFFSET TABLES
# Turned so that their pins face east into the correction lanes: x at the north, then u, then a
# gap at mid-height for the clock root, then v. A band of rows stays between the west edge and
# the tables, where the hit ports' input buffers stand next to their pins. Without it the wire from
# each pin crossed the table on the upper layers to a gate on the far side and broke the antenna
# rule.
set table_gap 40.0
set clock_gap 110.0
set table_top(x) [expr {$core_top - $table_gap}]
set table_top(u) [expr {$table_top(x) - $table_height - $table_gap}]
set table_top(v) [expr {$table_top(u) - $table_height - $clock_gap}]
foreach inst [instances_of RM_IHPSG13_1P_256x48_c2_bm_bist] {
    if {![regexp {u_offset_([xuv])} [$inst getName] -> plane]} {
        stage_failed "offset table [$inst getName] belongs to no plane"
    }
    set y [snap [expr {$table_top($plane) - $table_height}] $row_height $core_bottom]
    set x [snap [expr {$core_left + $edge_band + $macro_halo}] $site_width $core_left]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R90 -exact
    $inst setPlacementStatus FIRM
}

# DERANDOMIZER
# Flush with the east edge near the north end, turned so that its pins face west toward the merge.
# At mid-height it left a channel of 100 um beside it, through which the merge, derandomizer and
# output logic on either side crossed, and global routing overflowed there (1,065 nets for 986
# tracks). The gap of 100 um to the north edge leaves the trigger count room under the bx_ pins.
foreach inst [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist] {
    if {![string match *u_derand* [$inst getName]]} continue
    set x [snap [expr {$core_right - $derandomizer_width}] $site_width $core_left]
    set y [snap [expr {$core_top - $derandomizer_height - 100.0}] $row_height $core_bottom]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R270 -exact
    $inst setPlacementStatus FIRM
}

# CORRIDORS
# Rows are taken out of the corridors beside the column and out of the channel under it, so that
# no cell stands there. The strips keep the keep-out that they would have had beside the sectors.
proc clear_rows {left right {bottom -1} {top -1}} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $left || [$box xMin] >= $right} continue
        if {$top >= 0 && ([$box yMin] >= $top || [$box yMax] <= $bottom)} continue
        set site [$row getSite]
        set step [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set y [$box yMin]
        set low [$box xMin]
        set high [$box xMax]
        odb::dbRow_destroy $row
        set count [expr {($left - $low) / $step}]
        if {$count > 0} { odb::dbRow_create $block ${name}_west $site $low $y $orient HORIZONTAL $count $step }
        set start [expr {$low + (($right - $low + $step - 1) / $step) * $step}]
        set count [expr {($high - $start) / $step}]
        if {$count > 0} { odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL $count $step }
    }
}
clear_rows [dbu [expr {$column_left - $west_corridor - $macro_halo}]] [dbu $column_left]
clear_rows [dbu $column_right] [dbu [expr {$column_right + $east_corridor + $macro_halo}]]
clear_rows [dbu $column_left] [dbu $column_right] [dbu $core_bottom] [dbu [expr {$core_bottom + $channel}]]
