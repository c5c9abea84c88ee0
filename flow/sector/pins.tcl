# WEST: clocks, resets, hit buses, bunch number, configuration
# The clocks enter at mid-height, where the top's trunk meets the sector.
set die [[ord::get_db_block] getDieArea]
set middle [expr {[microns [$die yMax]] / 2}]
set_io_pin_constraint -pin_names {clk_core clk_hit clk_bx} -region left:[expr {$middle - 15}]-[expr {$middle + 15}]

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_name $port }
}

set_io_pin_constraint -region left:* -pin_names [port_names {rst_core_n rst_hit_n rst_bx_n in_* bx_number* cfg_*}]

# EAST: triplet stream, counts, status
set_io_pin_constraint -region right:* -pin_names [port_names {trip_* count_* stat_*}]

# SOUTH: scan
set_io_pin_constraint -region bottom:* -pin_names [port_names {scan_*}]
