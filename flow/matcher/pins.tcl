proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_name $port }
}
proc span {low high} { format %.2f-%.2f $low $high }

# WEST: each plane's hits beside its offset table, the clock and reset in the gap between u and v
foreach plane {x u v} {
    set top [expr {$table_top($plane) - 10}]
    set_io_pin_constraint -region left:[span [expr {$top - $table_height + 20}] $top] -pin_names [port_names "hit_${plane}_*"]
}
set gap_top [expr {$table_top(u) - $table_height}]
set_io_pin_constraint -region left:[span [expr {$gap_top - $clock_gap + 20}] [expr {$gap_top - 20}]] -pin_names {clk_core rst_n}

# EAST: track fit beside the derandomizer
set middle [expr {$core_bottom + $core_height / 2}]
set_io_pin_constraint -region right:[span [expr {$middle - 200}] [expr {$middle + 200}]] -pin_names [port_names {trk_*}]

# NORTH: trigger link over the east strip
set_io_pin_constraint -region top:[span [expr {$column_right + 20}] [expr {$core_right - 20}]] -pin_names [port_names {bx_*}]

# SOUTH: register ring under the west strip, scan under the column
set_io_pin_constraint -region bottom:[span [expr {$core_left + 20}] [expr {$column_left - 20}]] -pin_names [port_names {clk_ring ring_*}]
set_io_pin_constraint -region bottom:[span [expr {$column_left + 20}] [expr {$column_right - 20}]] -pin_names [port_names {scan_*}]
