# Arguments are NAME=VALUE words: top, files (a file list), sdc, netlist, stages, report, threads, and
# optional params (NAME=VALUE,...) for the top's parameters and hierarchy=units, which builds every
# module within its own borders, for counts by unit.
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} { error "synth.tcl: bad argument '$word'" }
    set arg($key) $value
}
foreach key {top files sdc netlist stages report threads} {
    if {![info exists arg($key)]} { error "synth.tcl: missing $key=" }
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

# LIBRARIES
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
    read_liberty $platform/lib/${master}_slow_1p08V_125C.lib
}
if {[info exists arg(macro_libs)] && $arg(macro_libs) ne ""} {
    foreach lib [split $arg(macro_libs) ,] { read_liberty $lib }
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
}

# CELLS
# Clock gates come only from the RTL's wrappers, scan flops only from the scan step, and hold
# buffers only from layout repair.
set_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate*
    sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_decap* sg13g2_fill*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_thread_count $arg(threads)

# REGISTERS
# Registers keep their names and polarity so that sign-off's RTL check and the equivalence
# check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# Flattened names keep the RTL's hierarchy with the separator that constraints use.
set_flatten_separator /
set files {}
set list [open $arg(files)]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend files $line }
}
close $list
set params {}
if {[info exists arg(params)] && $arg(params) ne ""} {
    foreach pair [split $arg(params) ,] { lappend params -parameter $pair }
}
if {[info exists arg(blackboxes)] && $arg(blackboxes) ne ""} {
    foreach box [split $arg(blackboxes) ,] { lappend params -blackbox $box }
}
if {[info exists arg(hierarchy)] && $arg(hierarchy) eq "units"} {
    set_keep_hierarchy -all
}
read_rtl -top $arg(top) {*}$params {*}$files
read_sdc -read_dir /opt/signoff $arg(sdc)

# BUILD
# The cells' area moves by about 0.4% between draws of the gate order, as much as the sector has
# left under its utilization limit, so four draws are built and the best by the estimate is kept.
synthesize -stages $arg(stages) -tries 4
report_results > $arg(report)
report_cell_usage >> $arg(report)
write_netlist $arg(netlist)
