# Loads both levels flat for one corner and one mode: the top's netlist with each sector's,
# each level's parasitics (a sector's under its instance path) and the mode's constraints.
# Settings come from the environment: FLAT_CORNER (slow, typ or fast), FLAT_MODE, FLAT_TOP_NETLIST,
# FLAT_BLOCK_NETLIST, FLAT_TOP_SPEF, FLAT_BLOCK_SPEF, and FLAT_SDC in place of the mode's own file.
source [file join [file dirname [info script]] kit_views.tcl]
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)

foreach name {FLAT_TOP_NETLIST FLAT_BLOCK_NETLIST FLAT_TOP_SPEF FLAT_BLOCK_SPEF} {
    if {![file exists $::env($name)]} { fail "cannot run: $::env($name) is missing" }
}

# LIBRARIES AND NETLISTS
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
foreach library [dict get $libraries $corner] {
    read_liberty $platform/lib/$library.lib
}
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier matcher
set partitions {u_sector0 u_sector1 u_sector2 u_sector3}
foreach partition $partitions {
    if {![llength [get_cells -quiet $partition/*]]} { fail "cannot run: no cell of $partition in the flat netlist" }
}

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
set sdc_file constraints/matcher_$mode.sdc
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} { set sdc_file $::env(FLAT_SDC) }
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
    read_spef -path $partition $::env(FLAT_BLOCK_SPEF)
}
puts "Flat design: [llength [get_cells -hierarchical *]] cells, mode $mode, corner $corner"

# Clock arrival at a register's clock pin, midway between early and late, of the first clock
# listed or of the one named
proc clock_arrival {pin {clock {\S+}}} {
    with_output_to_variable text { report_arrival -digits 4 $pin }
    if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}
