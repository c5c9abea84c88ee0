source [file join [file dirname [info script]] common.tcl]

# Timed in functional mode, as sign-off times setup and hold there; shift mode's hold was
# repaired in the stage before.
set sdc_file [file join [file dirname $flow_dir] constraints ${level}_func.sdc]
set ::clock_tree_built 1
set repair_corners {slow fast}
load_stage 10_shift
source $level_dir/repair.tcl
set_level_layers
set report_dir $results/reports
set eco_dir $results/eco
file mkdir $report_dir $eco_dir

# CORRELATED TIMING
# The routed database is extracted as sign-off extracts it: by OpenROAD from the DEF, with the
# slow corner's capacitance 12% above the rules and the fast corner's 12% below. The flow's own
# extraction is read beside it, and the difference between the two is what the repair's margin
# must carry.
proc worst {side} {
    with_output_to_variable text { report_worst_slack -$side -digits 4 }
    if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} { stage_failed "no worst slack in: $text" }
    return $slack
}

proc correlated_slack {tag} {
    global eco_dir level platform
    set def $eco_dir/$tag.def
    write_def $def
    set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
    foreach master $::sram_masters { lappend lefs $platform/lef/$master.lef }
    if {[info exists ::env(BLOCK_LEFS)]} { lappend lefs {*}$::env(BLOCK_LEFS) }
    set raw $eco_dir/$tag.spef
    set ::env(EXTRACT_LEFS) $lefs
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_RULES) $platform/IHP_rcx_patterns.rules
    set ::env(EXTRACT_SPEF) $raw
    if {[catch {exec openroad -exit -no_splash -threads 4 [file join $::flow_dir extract.tcl] > $eco_dir/$tag.log 2>@1}]} {
        stage_failed "the extraction of $tag failed; see $eco_dir/$tag.log"
    }
    if {![file exists $raw]} { stage_failed "the extraction of $tag wrote no SPEF" }

    # Each corner's copy differs only in the unit of capacitance, as sign-off scales it.
    set channel [open $raw]
    set text [read $channel]
    close $channel
    foreach {corner unit} {slow 1.12 fast 0.88} {
        if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $unit PF" scaled]} {
            stage_failed "$raw has no *C_UNIT 1 PF line"
        }
        set channel [open $eco_dir/${tag}_$corner.spef w]
        puts -nonewline $channel $scaled
        close $channel
        read_spef -corner $corner $eco_dir/${tag}_$corner.spef
    }
    file rename -force $raw $eco_dir/${tag}_typ.spef
    file delete $def

    # Port budgets count from the register nearest the mean clock arrival, which the constraints
    # pick as they are read. Sign-off reads them on its extraction, and on the placement's
    # estimates they picked a register 0.1 ns later, which timed trk_ready that much tighter.
    read_timing
    foreach corner {slow fast} {
        read_spef -corner $corner $eco_dir/${tag}_$corner.spef
    }
    set ::last_extraction $tag
    return [list [worst max] [worst min]]
}

proc own_slack {} {
    global platform
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules -allow_connection_faults -for_timing
    return [list [worst max] [worst min]]
}

set summary [open $report_dir/eco.txt w]
proc note {line} {
    puts $line
    puts $::summary $line
}
note [format "%-8s %-12s %9s %9s" stage extraction setup_ns hold_ns]

lassign [own_slack] own_setup own_hold
note [format "%-8s %-12s %9.3f %9.3f" before flow $own_setup $own_hold]
lassign [correlated_slack before] setup hold
note [format "%-8s %-12s %9.3f %9.3f" before sign-off $setup $hold]

# EARLY REGISTERS
# The tree stage balances the clocks and floors the early registers on the placement's estimates,
# and routing moved a whole clock by up to 0.19 ns against the others (clk_bx at the top's
# registers, 2.76 ns routed against 2.95 ns estimated, on a layout of the RTL of 1d01de5). A level that
# names early_register_floor has the floor checked again here, on sign-off's extraction, and the
# buffers that it adds are placed and routed as the repairs below are.
source $level_dir/cts.tcl
if {[info exists early_register_floor]} {
    global_route -start_incremental
    set touched [floor_early_registers 0]
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match early_clock_delay* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    foreach name $touched {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
    antenna_rounds
    note "early registers: [llength $touched] leaf nets delayed"
    lassign [own_slack] own_setup own_hold
    note [format "%-8s %-12s %9.3f %9.3f" floor flow $own_setup $own_hold]
    lassign [correlated_slack floor] setup hold
    note [format "%-8s %-12s %9.3f %9.3f" floor sign-off $setup $hold]
}

# REPAIR
# Only where the correlated slack is under the margin. Each round of the router's routed repair
# aims at the margin plus the flow extraction's optimism on the database as it stands, and a round
# that leaves a miss is followed by one that aims 0.05 ns further, three rounds at most.
set further 0.0
for {set round 1} {$round <= 3} {incr round} {
    if {$setup >= $eco_setup_margin && $hold >= $eco_hold_margin} break
    set ::routed_setup_margin [expr {$eco_setup_margin + max(0.0, $own_setup - $setup) + $further}]
    set ::hold_margin [expr {$eco_hold_margin + max(0.0, $own_hold - $hold) + $further}]
    note [format "round %d aims at %.3f ns setup and %.3f ns hold on the flow's extraction" $round $::routed_setup_margin $::hold_margin]
    source $::env(ROUTED_REPAIR)
    antenna_rounds
    detailed_route -check_only -output_drc $report_dir/route_drc.rpt

    lassign [own_slack] own_setup own_hold
    note [format "%-8s %-12s %9.3f %9.3f" "round $round" flow $own_setup $own_hold]
    lassign [correlated_slack round$round] setup hold
    note [format "%-8s %-12s %9.3f %9.3f" "round $round" sign-off $setup $hold]
    set further [expr {$further + 0.05}]
}
if {$round == 1} {
    note "no repair: the correlated slack meets the margins of $eco_setup_margin ns setup and $eco_hold_margin ns hold"
} elseif {$setup < $eco_setup_margin || $hold < $eco_hold_margin} {
    note "the margins are not met after three rounds"
}

# CAPACITANCE AND SLEW LIMITS
# A standard cell that drives more than its library's capacitance limit on the sign-off extraction
# at the slow corner, or a net whose load sees more than its slew limit there, takes the next
# larger cell of its kind, and the nets at its pins are routed again. The repair before the tree
# had given a 2.5 mm scan hop along the top's north edge a sg13g2_buf_1, which sign-off read at
# 322 fF against 300 fF (whole run of commit 270aedc), and a sg13g2_buf_4 on a 1.6 mm
# configuration net, whose far flop sign-off read at 2.547 ns against 2.507 ns (whole run of
# commit 9a4c6c1).
proc violating_pins {check} {
    with_output_to_variable text { report_check_types $check -violators -scene slow }
    set pins {}
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin]} { lappend pins $pin }
    }
    return $pins
}

proc over_capacitance {} {
    set drivers {}
    foreach pin [violating_pins -max_capacitance] {
        set cell [get_cells -of_objects $pin]
        # The SRAMs' outputs are held to their own limits ([[timing.macro_pin]]).
        if {![string match sg13g2_* [get_property $cell ref_name]]} continue
        lappend drivers [get_full_name $cell]
    }
    # A data net counts where a standard cell's input is over its slew limit; the SRAMs' and
    # sectors' data pins keep their own limits. On a clock net every pin counts, since the
    # constraints hold the whole clock network to their clock-path limit; a clock driver that has
    # no larger cell is listed in clock_stuck and left as it is.
    set block [ord::get_db_block]
    set ::clock_stuck {}
    foreach pin [violating_pins -max_slew] {
        set net [get_nets -of_objects $pin]
        set clock [expr {[get_property $pin clocks] ne ""}]
        if {!$clock && ![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set cell [get_cells -of_objects $driver]
            set master [get_property $cell ref_name]
            if {![string match sg13g2_* $master]} continue
            if {$clock && [larger_cell $master] eq ""} {
                lappend ::clock_stuck [format "%s %.3f ns (driver %s is %s)" [get_full_name $pin] \
                    [get_property $pin slew_max] [get_full_name $cell] $master]
                continue
            }
            lappend drivers [get_full_name $cell]
        }
    }
    lsort -unique $drivers
}


set limit_rounds 0
for {set round 1} {$round <= 3} {incr round} {
    set drivers [over_capacitance]
    if {![llength $drivers]} break
    incr limit_rounds
    set block [ord::get_db_block]
    global_route -start_incremental
    set touched {}
    foreach name $drivers {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        set larger [larger_cell $master]
        if {$larger eq ""} { stage_failed "$name ($master) is over its capacitance or slew limit and has no larger cell" }
        note "limits round $round: $name from $master to $larger"
        set kept [$inst isDoNotTouch]
        if {$kept} { unset_dont_touch [get_cells $name] }
        replace_cell $name $larger
        if {$kept} { set_dont_touch [get_cells $name] }
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL"} { lappend touched [$term getNet] }
        }
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
    foreach name $drivers { [$block findInst $name] setPlacementStatus PLACED }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    foreach net [lsort -unique $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
    antenna_rounds
    lassign [correlated_slack limits$round] setup hold
    note [format "%-8s %-12s %9.3f %9.3f" "limits $round" sign-off $setup $hold]
}
if {[llength [over_capacitance]]} { stage_failed "drivers are still over their capacitance or slew limit: [over_capacitance]" }
note "capacitance and slew limits: $limit_rounds round(s)"
foreach line $::clock_stuck { note "clock pin over its slew limit with the largest driver: $line" }
close $summary

# The last extraction of each corner stands for the final layout, whose fill adds no wire, and
# times the level's views for the level above.
foreach corner {slow typ fast} {
    file copy -force $eco_dir/${last_extraction}_$corner.spef $eco_dir/final_$corner.spef
}

save_stage 10_eco
