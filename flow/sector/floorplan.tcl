# OUTLINE
# The height is set by the top: four sectors and three channels make the top's column, and the
# top's strips must stay wide enough for a turned SRAM and its logic band while the top keeps
# its own utilization target, which holds the column to about 3.5 mm. The width then follows
# from the cell area at the target utilization, and is at least two arrays and a centre channel.
set utilization 0.52
set macro_halo 10.0
set core_height_target 840.0
set centre_channel 110.0
set margin_x 4.80
set margin_y 3.78
set site_width 0.48
set row_height 3.78

set array_master [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
set array_width [microns [$array_master getWidth]]
set array_height [microns [$array_master getHeight]]

set rows [expr {int(round($core_height_target / $row_height))}]
set core_height [expr {$rows * $row_height}]
set blocked [expr {3 * ($array_width + $macro_halo) * ($array_height + $macro_halo)}]
set least_sites [expr {int(ceil((2 * $array_width + $centre_channel) / $site_width))}]
set sites [expr {int(ceil(($cell_area / $utilization + $blocked) / $core_height / $site_width))}]
set sites [expr {max($sites, $least_sites)}]
set core_width [expr {$sites * $site_width}]
puts [format "Sector core %.2f x %.2f um" $core_width $core_height]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
