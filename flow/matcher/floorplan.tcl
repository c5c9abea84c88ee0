# OUTLINE
# The four sectors stand in one column with plain channels between them, and the column sets the
# core height. The top's logic fills a west and an east strip beside it, whose widths follow from
# the cell area at the target utilization. The west strip takes the larger share, since it holds
# three offset tables, the correction lanes and the dispatch buses.
set utilization 0.54
set macro_halo 10.0
set channel 30.0
set west_share 0.58
set margin_x 10.08
set margin_y 11.34
set site_width 0.48
set row_height 3.78

set db [ord::get_db]
set sector_master [$db findMaster sector]
set sector_width [microns [$sector_master getWidth]]
set sector_height [microns [$sector_master getHeight]]
set table_master [$db findMaster RM_IHPSG13_1P_256x48_c2_bm_bist]
set derandomizer_master [$db findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]

# Turned by 90 degrees, an SRAM's height becomes its width.
set table_width [microns [$table_master getHeight]]
set table_height [microns [$table_master getWidth]]
set derandomizer_width [microns [$derandomizer_master getHeight]]
set derandomizer_height [microns [$derandomizer_master getWidth]]

# A fourth channel under the lowest sector keeps its south pins off the die's edge.
set rows [expr {int(ceil((4 * $sector_height + 4 * $channel) / $row_height))}]
set core_height [expr {$rows * $row_height}]
# The hit ports' input buffers stand in a band between the west edge and the offset tables.
set edge_band 12.0
set blocked [expr {3 * ($table_width + 2 * $macro_halo) * ($table_height + 2 * $macro_halo) \
    + ($derandomizer_width + $macro_halo) * ($derandomizer_height + 2 * $macro_halo) \
    + 2 * $macro_halo * $core_height}]
# Each strip keeps a band of at least 20 um beside its SRAMs; the strips' total stays as the
# utilization asks where that band allows.
set band 20.0
set strips [expr {($cell_area / $utilization + $blocked) / $core_height}]
set east_least [expr {$derandomizer_width + 2 * $macro_halo + $band}]
set east_sites [expr {int(ceil(max((1 - $west_share) * $strips, $east_least) / $site_width))}]
set west_least [expr {$edge_band + $table_width + 2 * $macro_halo + $band}]
set west_sites [expr {max(int(ceil($strips / $site_width)) - $east_sites, int(ceil($west_least / $site_width)))}]
set sector_sites [expr {int(ceil($sector_width / $site_width))}]
set west_width [expr {$west_sites * $site_width}]
set east_width [expr {$east_sites * $site_width}]
# Each strip is followed by a corridor without rows along the column, for the buses that run north
# and south to the sectors and to the SRAMs' pins. The strips' own logic bands beside the turned
# SRAMs are too narrow to carry them.
set corridor 60.0
set corridor_sites [expr {int(ceil($corridor / $site_width))}]
set corridor [expr {$corridor_sites * $site_width}]
set core_width [expr {($west_sites + $sector_sites + $east_sites + 2 * $corridor_sites) * $site_width}]
if {$west_width < $west_least} {
    stage_failed "strips of $west_width and $east_width um leave no logic band beside their SRAMs"
}
puts [format "Matcher core %.2f x %.2f um: west strip %.2f um, east strip %.2f um, corridors %.2f um" \
    $core_width $core_height $west_width $east_width $corridor]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
