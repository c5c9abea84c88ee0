# Loads one level alone for one corner and one mode, as its own sign-off times it: the final
# netlist and parasitics that sign-off extracted, the kit's views and those of the hardened blocks
# at that corner, and the level's own constraints for the mode. Settings come from the
# environment: LEVEL_NAME (sector or matcher), FLAT_CORNER (slow, typ or fast), FLAT_MODE,
# LEVEL_NETLIST, LEVEL_SPEF, LEVEL_BLOCK_LIBS (the hardened blocks' Liberty files, none for a
# level without blocks), and FLAT_SDC in place of the mode's own file.
source [file join [file dirname [info script]] kit_views.tcl]
set level $::env(LEVEL_NAME)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)

set block_libs [expr {[info exists ::env(LEVEL_BLOCK_LIBS)] ? $::env(LEVEL_BLOCK_LIBS) : ""}]
foreach file [list $::env(LEVEL_NETLIST) $::env(LEVEL_SPEF) {*}$block_libs] {
    if {![file exists $file]} { fail "cannot run: $file is missing" }
}

# LIBRARIES AND NETLIST
foreach library [dict get $libraries $corner] {
    read_liberty $platform/lib/$library.lib
}
foreach library $block_libs {
    read_liberty $library
}
read_verilog $::env(LEVEL_NETLIST)
link_design $level

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
set sdc_file constraints/${level}_$mode.sdc
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} { set sdc_file $::env(FLAT_SDC) }
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $::env(LEVEL_SPEF)
puts "Level $level alone: [llength [get_cells *]] cells, mode $mode, corner $corner"
