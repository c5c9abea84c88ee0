# SETTINGS FROM MAKE
set level $::env(LEVEL)
set results $::env(RESULTS)
set flow_dir [file dirname [file normalize [info script]]]
set level_dir [file join $flow_dir $level]
set sdc_file $::env(FLOW_SDC)

# KIT
# The views are those that sign-off reads, from the open flow's platform.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

# Library corners: cells, SRAMs
set corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set corner slow
if {[info exists ::env(VIEW_CORNER)]} { set corner $::env(VIEW_CORNER) }

proc read_libraries {} {
    global platform sram_masters corner corners
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach master $sram_masters {
        read_lef $platform/lef/$master.lef
    }
    lassign [dict get $corners $corner] cell_corner sram_corner
    read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
    foreach master $sram_masters {
        read_liberty $platform/lib/${master}_$sram_corner.lib
    }

    # Hardened blocks of lower levels, from make
    if {[info exists ::env(BLOCK_LEFS)]} {
        foreach lef $::env(BLOCK_LEFS) { read_lef $lef }
    }
    if {[info exists ::env(BLOCK_LIBS)]} {
        foreach lib $::env(BLOCK_LIBS) { read_liberty [string map [list @corner@ $corner] $lib] }
    }
}

# Timing at the slow corner; the constraints add 5% on-chip variation on cells and wires.
# A constraint that names nothing or does nothing stops the stage.
proc read_timing {} {
    global sdc_file platform
    with_output_to_variable messages { read_sdc $sdc_file }
    puts -nonewline $messages
    if {[regexp {not found|does nothing|matches nothing|ERROR} $messages]} {
        stage_failed "the constraints in $sdc_file do not all apply to the design"
    }
    source $platform/setRC.tcl
}

proc load_stage {name} {
    global results
    read_libraries
    read_db $results/$name.odb
    read_timing
}

proc save_stage {name} {
    global results
    write_db $results/$name.odb
    write_def $results/$name.def
}

proc stage_failed {message} {
    puts "ERROR: $message"
    exit 1
}

proc set_level_layers {} {
    global level_dir
    uplevel #0 [list source $level_dir/layers.tcl]
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Muxed-D scan equivalents of the kit's flops
set scan_equivalent {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc microns {dbu} { ord::dbu_to_microns $dbu }
proc dbu {microns} { ord::microns_to_dbu $microns }

# Instances of one master, found by the master's name
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return $found
}

proc macro_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return $found
}

# Every endpoint timed, every register clocked, and every input either budgeted or bounded by a
# maximum delay, as the asynchronous resets are
proc check_constraints {} {
    with_output_to_variable messages {
        check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock -loops -generated_clocks
    }
    puts -nonewline $messages
    if {[string match *Warning* $messages]} {
        stage_failed "the constraints leave parts of the design untimed"
    }
    with_output_to_variable messages { check_setup -verbose -no_input_delay }
    set unbounded {}
    foreach line [split $messages \n] {
        if {![regexp {^\s+(\S+)$} $line -> port]} continue
        with_output_to_variable paths { report_checks -from [get_ports $port] -path_delay max -format end }
        if {![regexp {\((MET|VIOLATED)\)} $paths]} { lappend unbounded $port }
    }
    if {[llength $unbounded]} {
        stage_failed "inputs without a delay or a bound: $unbounded"
    }
}
