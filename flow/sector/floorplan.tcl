# OUTLINE
# The outline is fixed as numbers at the RTL freeze (Plan, "Outlines"): 222 rows of 3.78 um
# (839.16 um, set by the top's column of four sectors) by 4,809 sites of 0.48 um (2,308.32 um,
# the width that the cell area gave at 52% utilization). A later netlist changes the utilization,
# never the outline; the stage fails if the cells no longer fit at the plan's upper bound.
# The starting utilization from which the outline came, and the bound above which it stops.
set utilization 0.52
set utilization_limit 0.60
set macro_halo 10.0
set centre_channel 110.0
set margin_x 4.80
set margin_y 3.78
set site_width 0.48
set row_height 3.78
set rows 222
set sites 4809

set array_master [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
set array_width [microns [$array_master getWidth]]
set array_height [microns [$array_master getHeight]]

set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set blocked [expr {3 * ($array_width + $macro_halo) * ($array_height + $macro_halo)}]
set cell_utilization [expr {$cell_area / ($core_width * $core_height - $blocked)}]
puts [format "Sector core %.2f x %.2f um, standard-cell utilization %.1f%%" $core_width $core_height [expr {100 * $cell_utilization}]]
if {$cell_utilization > $utilization_limit} {
    stage_failed [format "cells fill %.1f%% of the fixed outline, above %.0f%%" [expr {100 * $cell_utilization}] [expr {100 * $utilization_limit}]]
}
if {2 * $array_width + $centre_channel > $core_width} {
    stage_failed "the fixed outline holds no two arrays and a centre channel"
}
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
