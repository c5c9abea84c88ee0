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

# Stages from the clock tree on repair at the slow and the fast corner together; a stage sets
# repair_corners before it loads its database.
set repair_corners {}

proc read_libraries {} {
    global platform sram_masters corner corners repair_corners
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach master $sram_masters {
        read_lef $platform/lef/$master.lef
    }
    if {[info exists ::env(BLOCK_LEFS)]} {
        foreach lef $::env(BLOCK_LEFS) { read_lef $lef }
    }

    set loaded [expr {[llength $repair_corners] ? $repair_corners : [list $corner]}]
    set flags {}
    if {[llength $loaded] > 1} { define_corners {*}$loaded }
    foreach name $loaded {
        if {[llength $loaded] > 1} { set flags [list -corner $name] }
        lassign [dict get $corners $name] cell_corner sram_corner
        read_liberty {*}$flags $platform/lib/sg13g2_stdcell_$cell_corner.lib
        foreach master $sram_masters {
            read_liberty {*}$flags $platform/lib/${master}_$sram_corner.lib
        }
        # Hardened blocks of lower levels, from make
        if {[info exists ::env(BLOCK_LIBS)]} {
            foreach lib $::env(BLOCK_LIBS) { read_liberty {*}$flags [string map [list @corner@ $name] $lib] }
        }
    }
}

# The constraints add 5% on-chip variation on cells and wires. A constraint that names nothing or
# does nothing stops the stage. Behind the clock tree the port budgets count from the registers'
# mean clock arrival, which the constraints look up when ::clock_tree_built is set.
proc read_timing {} {
    global sdc_file platform
    with_output_to_variable messages { read_sdc $sdc_file }
    puts -nonewline $messages
    if {[regexp {not found|does nothing|matches nothing|ERROR} $messages]} {
        stage_failed "the constraints in $sdc_file do not all apply to the design"
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $platform/setRC.tcl

    # The platform gives each cut a tenth of the resistance that the kit's technology LEF gives
    # it (Via1: 2 against 20 ohm), and the layout tool's extraction takes the platform's, which
    # read routed nets at a third of sign-off's resistance. Each via layer gets the LEF's value,
    # read from the LEF itself, since the platform's value is kept in every saved database.
    set channel [open $platform/lef/sg13g2_tech.lef]
    set lef [read $channel]
    close $channel
    foreach via {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
        if {![regexp [format {\nLAYER %s\s.*?\n\s*RESISTANCE\s+(\S+)\s*;} $via] $lef -> ohms] || $ohms <= 0} {
            stage_failed "the technology LEF gives $via no resistance"
        }
        set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
    }
}

proc load_stage {name} {
    global results
    read_libraries
    read_db $results/$name.odb
    read_timing
    keep_reset_trees
}

# A saved database does not keep the mark that holds the reset trees from repair. Without it the
# routed repair shrank a tree's buffers to the smallest drive and strung one of its nets through
# 25 buffers, and recovery then missed by 0.239 ns at sign-off.
proc keep_reset_trees {} {
    set buffers [get_cells -quiet {reset_tree* reset_root*}]
    if {[llength $buffers] == 0} return
    set_dont_touch $buffers
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffers -filter "direction == output"]]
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

# The next larger cell of the same kind, as sg13g2_buf_8 is to sg13g2_buf_4, or nothing
proc larger_cell {master} {
    if {![regexp {^(.*_)([0-9]+)$} $master -> stem size]} { return "" }
    set best ""
    foreach cell [get_lib_cells -quiet ${stem}*] {
        set name [get_name $cell]
        if {![regexp {^(.*_)([0-9]+)$} $name -> other_stem other]} continue
        if {$other_stem ne $stem || $other <= $size} continue
        if {$best eq "" || $other < [lindex $best 0]} { set best [list $other $name] }
    }
    lindex $best 1
}

# CLOCK SLEW
# The constraints hold every pin of the clock network to the slew of set_max_transition
# -clock_path, at every corner. A pin belongs to the clock network where the timer carries a
# clock to it: its clocks property, not is_clock, which marks only the registers' clock pins.
# Returns pairs of pin and slew, the slew the largest of the loaded scenes.
proc clock_slew_over {limit} {
    set found {}
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin clocks] eq ""} continue
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $limit} { lappend found $pin $slew }
    }
    return $found
}

# Each cell that drives a clock net with a pin over the limit takes the next larger cell of its
# kind, and so do its siblings. Returns the cells changed and the pins whose driver has no larger cell or is a port.
proc upsize_clock_drivers {limit} {
    set drivers {}
    set stuck {}
    foreach {pin slew} [clock_slew_over $limit] {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            lappend stuck [format "%s %.3f ns (driven by a port)" [get_full_name $pin] $slew]
            continue
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[larger_cell $master] eq ""} {
            lappend stuck [format "%s %.3f ns (driver %s is %s, the largest of its kind)" \
                [get_full_name $pin] $slew [get_full_name $cell] $master]
            continue
        }
        lappend drivers [get_full_name $cell]
        # Its siblings, the cells of the same kind that the same net drives, change with it, so
        # that the branches under one driver keep their balance.
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] == 1} {
            foreach load [get_pins -of_objects [get_nets -of_objects $inputs] -filter "direction == input"] {
                set sibling [get_cells -of_objects $load]
                if {[get_property $sibling ref_name] eq $master} { lappend drivers [get_full_name $sibling] }
            }
        }
    }
    set block [ord::get_db_block]
    set changed {}
    foreach name [lsort -unique $drivers] {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        set larger [larger_cell $master]
        set kept [$inst isDoNotTouch]
        if {$kept} { unset_dont_touch [get_cells $name] }
        replace_cell $name $larger
        if {$kept} { set_dont_touch [get_cells $name] }
        lappend changed $name $master $larger
    }
    list $changed $stuck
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

# Clock arrival at the registers of one clock in one scene: count, mean, least and greatest
proc clock_latency {clock scene} {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
        if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
            lappend times [expr {($early + $late) / 2}]
        }
    }
    if {![llength $times]} { return {} }
    list [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

proc report_clock_latencies {} {
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        foreach scene [sta::scenes] {
            set figures [clock_latency $clock [$scene name]]
            if {![llength $figures]} continue
            puts [format "Clock %-9s %-5s registers %5d  latency mean %.3f  least %.3f  greatest %.3f" \
                $clock [$scene name] {*}$figures]
        }
    }
}

# A clock named in balance_lead is balanced to arrive that much before the others.
proc lead_of {clock} {
    if {[info exists ::balance_lead] && [dict exists $::balance_lead $clock]} {
        return [dict get $::balance_lead $clock]
    }
    return 0.0
}

# Clock arrival at one pin at the slow corner, midway between early and late
proc pin_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}

# EARLY REGISTERS
# A level that names early_register_floor (a clock and a distance in ns) delays that clock's own
# registers that arrive more than the distance before their aim, the latest of the balanced
# clocks' mean arrival and lead less the clock's own lead. One leaf net at a time, balance
# buffers go in front of their clock pins. Hardened blocks keep their pins. Returns the nets
# whose loads moved behind a new buffer.
proc floor_early_registers {estimate} {
    set reference ""
    foreach {clock root} $::balanced_roots {
        set mean [expr {[lindex [clock_latency $clock slow] 1] + [lead_of $clock]}]
        if {$reference eq "" || $mean > $reference} { set reference $mean }
    }
    set touched {}
    foreach {clock distance} $::early_register_floor {
        set target [expr {$reference - [lead_of $clock] - $distance}]
        set by_net {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[get_property [$pin instance] is_macro]} continue
            dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
        }
        set added 0
        dict for {net pins} $by_net {
            for {set step 0} {$step < 4} {incr step} {
                set early [tcl::mathfunc::min {*}[lmap pin $pins { pin_arrival $pin }]]
                if {$early >= $target} break
                if {$step == 0} { lappend touched $net }
                set buffer [insert_buffer -buffer_cell $::balance_buffer -load_pins $pins \
                    -buffer_name early_clock_delay -net_name early_clock_delay]
                set_dont_touch $buffer
                incr added
                if {$estimate} { estimate_parasitics -placement }
            }
        }
        puts [format "Early registers of %s: aim %.3f ns, %d buffers added" $clock $target $added]
    }
    return $touched
}

# Worst and total negative slack of one path group in one scene, from its endpoints' slacks
proc group_slacks {group delay {scene ""}} {
    set flags [expr {$scene eq "" ? {} : [list -scene $scene]}]
    with_output_to_variable text {
        report_checks -path_group $group -path_delay $delay -group_path_count 1000000 -format end -digits 3 {*}$flags
    }
    set worst ""
    set total 0.0
    set failing 0
    foreach line [split $text \n] {
        if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    list $worst $total $failing
}

# Setup and hold by clock and scene, printed and written to a file
proc write_timing_summary {file_name} {
    set summary [open $file_name w]
    set header [format "%-10s %-5s %9s %10s %8s %9s %10s %8s" clock scene WNS TNS failing hold_WNS hold_TNS failing]
    puts $header
    puts $summary $header
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
            lassign [group_slacks $clock max $scene] setup_worst setup_total setup_failing
            lassign [group_slacks $clock min $scene] hold_worst hold_total hold_failing
            if {$setup_worst eq ""} { set setup_worst - }
            if {$hold_worst eq ""} { set hold_worst - }
            set line [format "%-10s %-5s %9s %10.3f %8d %9s %10.3f %8d" $clock $scene \
                $setup_worst $setup_total $setup_failing $hold_worst $hold_total $hold_failing]
            puts $line
            puts $summary $line
        }
    }
    close $summary
}

# ANTENNA ROUNDS
# Long nets to small gates are cured by diodes and routed again, for at most three rounds, after
# the route and after each routed repair, which can leave new ones.
proc antenna_rounds {} {
    global report_dir
    set antennas [check_antennas -report_file $report_dir/antenna.rpt]
    for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
        puts "Antenna repair round $round: $antennas violations"
        repair_antennas sg13g2_antennanp -ratio_margin 10
        detailed_placement
        detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
        set antennas [check_antennas -report_file $report_dir/antenna.rpt]
    }
    puts "Antenna violations left: $antennas"
}

# REGISTERS AMONG THEIR LOADS
# The placer leaves a register whose one wide net spans a whole region next to its driver, so a
# reset release register fed from the clock root stayed in the west strip and its net crossed the
# die. Each register that matches a pattern goes among its loads, by the rule that follows the
# pattern: "median" (the default) puts it at the median of its loads in x and in y, "span" at the
# middle of their span, which makes the wire to the farthest load shortest. The median fails a
# register whose loads lie in two clusters: the derandomizer's release register stood in its
# southern cluster and reached flops by the SRAM, 2.4 mm north, through 6.4 ns of buffers
# (recovery -0.031 ns at commit 3f9b096). The first placement does this before the chains are
# stitched, so that its scan neighbours are near its new place.
proc centre_registers {entries} {
    set block [ord::get_db_block]
    set centred 0
    foreach entry $entries {
        lassign $entry pattern rule
        if {$rule eq ""} { set rule median }
        if {$rule ni {median span}} { stage_failed "unknown rule $rule for the registers $pattern" }
        set matched 0
        foreach inst [$block getInsts] {
            if {![string match $pattern [$inst getName]]} continue
            incr matched
            set xs {}
            set ys {}
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                foreach load [[$output getNet] getITerms] {
                    if {![$load isInputSignal]} continue
                    lassign [$load getAvgXY] found x y
                    if {$found} {
                        lappend xs $x
                        lappend ys $y
                    }
                }
            }
            if {![llength $xs]} { stage_failed "[$inst getName] has no placed load" }
            if {$rule eq "span"} {
                set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
                set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
            } else {
                set middle [expr {[llength $xs] / 2}]
                set x [lindex [lsort -integer $xs] $middle]
                set y [lindex [lsort -integer $ys] $middle]
            }
            $inst setLocation $x $y
            incr centred
        }
        if {!$matched} { stage_failed "no instance matches $pattern" }
    }
    puts "Registers moved among their loads: $centred"
}
