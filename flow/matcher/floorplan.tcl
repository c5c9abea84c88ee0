# OUTLINE
# The four sectors stand in one column with plain channels between them, and the column sets the
# core height. The top's logic fills a west and an east strip beside it. The outline is fixed as
# numbers at the RTL freeze (Plan, "Outlines"): the strips' widths are those that the cell area
# gave at the 54% starting utilization, the west strip taking the larger share, since it holds
# three offset tables, the correction lanes and the dispatch buses. A later netlist changes the
# utilization, never the outline; the stage fails if the cells no longer fit at the bound, or if
# the sector's outline differs from the one the column was sized for. The east strip has since
# taken 38 sites of its corridor.
set utilization 0.54
set utilization_limit 0.62
set macro_halo 10.0
set channel 30.0
set margin_x 10.08
set margin_y 11.34
set site_width 0.48
set row_height 3.78
set rows 928
set west_sites 424
set east_sites 369
set sector_sites 4829
set sector_outline {2317.92 846.72}

set db [ord::get_db]
set sector_master [$db findMaster sector]
set sector_width [microns [$sector_master getWidth]]
set sector_height [microns [$sector_master getHeight]]
if {abs($sector_width - [lindex $sector_outline 0]) > 0.001 || abs($sector_height - [lindex $sector_outline 1]) > 0.001} {
    stage_failed "the sector's outline is $sector_width x $sector_height um, not [join $sector_outline { x }] um"
}
set table_master [$db findMaster RM_IHPSG13_1P_256x48_c2_bm_bist]
set derandomizer_master [$db findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]

# Turned by 90 degrees, an SRAM's height becomes its width.
set table_width [microns [$table_master getHeight]]
set table_height [microns [$table_master getWidth]]
set derandomizer_width [microns [$derandomizer_master getHeight]]
set derandomizer_height [microns [$derandomizer_master getWidth]]

# A fourth channel under the lowest sector keeps its south pins off the die's edge.
set core_height [expr {$rows * $row_height}]
if {$core_height < 4 * $sector_height + 4 * $channel} {
    stage_failed "the fixed core height of $core_height um holds no column of four sectors and channels"
}
# The hit ports' input buffers stand in a band between the west edge and the offset tables.
set edge_band 12.0
# Each strip keeps a band of at least 20 um beside its SRAMs.
set band 20.0
set west_width [expr {$west_sites * $site_width}]
set east_width [expr {$east_sites * $site_width}]
set east_least [expr {$derandomizer_width + 2 * $macro_halo + $band}]
set west_least [expr {$edge_band + $table_width + 2 * $macro_halo + $band}]
if {$west_width < $west_least || $east_width < $east_least} {
    stage_failed "strips of $west_width and $east_width um leave no logic band beside their SRAMs"
}
# Each strip is followed by a corridor without rows along the column, for the buses that run north
# and south to the sectors and to the SRAMs' pins. The strips' own logic bands beside the turned
# SRAMs are too narrow to carry them. The routed top uses at most 18% of the east corridor's
# tracks on Metal2 to Metal5 (make strip-usage), so that corridor keeps 41.76 um and its other 38
# sites are rows of the east strip.
set west_corridor_sites 125
set east_corridor_sites 87
set west_corridor [expr {$west_corridor_sites * $site_width}]
set east_corridor [expr {$east_corridor_sites * $site_width}]
set core_width [expr {($west_sites + $sector_sites + $east_sites + $west_corridor_sites + $east_corridor_sites) * $site_width}]
set blocked [expr {3 * ($table_width + 2 * $macro_halo) * ($table_height + 2 * $macro_halo) \
    + ($derandomizer_width + $macro_halo) * ($derandomizer_height + 2 * $macro_halo) \
    + 2 * $macro_halo * $core_height}]
set cell_utilization [expr {$cell_area / (($west_width + $east_width) * $core_height - $blocked)}]
puts [format "Matcher core %.2f x %.2f um: west strip %.2f um, east strip %.2f um, corridors %.2f and %.2f um, standard-cell utilization %.1f%%" \
    $core_width $core_height $west_width $east_width $west_corridor $east_corridor [expr {100 * $cell_utilization}]]
if {$cell_utilization > $utilization_limit} {
    stage_failed [format "cells fill %.1f%% of the fixed strips, above %.0f%%" [expr {100 * $cell_utilization}] [expr {100 * $utilization_limit}]]
}

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
