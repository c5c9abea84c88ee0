# MACROS
# Pins are on the lower long edge of an unturned array. The u and v arrays face each other across
# the west half, with the pair-test array between them; the x array faces down in the east half.
set core_left $margin_x
set core_bottom $margin_y
set north_y [expr {$core_bottom + floor(($core_height - $array_height) / $row_height) * $row_height}]
set east_x [expr {$core_left + floor(($core_width - $array_width) / $site_width) * $site_width}]

# Each array is told by its plane letter in the instance path (u_writer_u or u_u_array).
foreach inst [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist] {
    set name [$inst getName]
    if {![regexp {u_(?:writer_)?([xuv])(?:_array)?\\?/} $name -> plane]} {
        stage_failed "array $name belongs to no plane"
    }
    switch $plane {
        u { place_macro -macro_name $name -location [list $core_left $north_y] -orientation R0 -exact }
        v { place_macro -macro_name $name -location [list $core_left $core_bottom] -orientation MX -exact }
        x { place_macro -macro_name $name -location [list $east_x $north_y] -orientation R0 -exact }
    }
    $inst setPlacementStatus FIRM
}
