source [file join [file dirname [info script]] common.tcl]
read_libraries
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}

# TARGETS
# utilization: percent, with the allowed distance
# facing: side of a macro that holds its signal pins, by instance name
# orientation: for blocks with pins on several sides, the orientation itself
# channel: space between the sectors of the column
# sides: die edge of each port, by name
set targets {
    sector {
        utilization 52 tolerance 3 least_halo 5.0 top_layer Metal5
        chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} chain_limit 600
        facing {*u_writer_u* bottom *u_writer_v* top *u_writer_x* bottom *u_u_array* bottom *u_v_array* top *u_x_array* bottom}
        sides {
            clk_* left rst_* left in_* left bx_number* left cfg_* left
            trip_* right count_* right stat_* right
            scan_* bottom
        }
    }
    matcher {
        utilization 54 tolerance 3 least_halo 5.0 top_layer TopMetal1
        chains {64 65 66 67 68 69 70 71 72} chain_limit 600
        facing {*u_offset_* right *u_derand* left}
        orientation {*u_sector* R0} channel 30.0
        sides {
            hit_* left clk_core left rst_n left
            trk_* right
            bx_* top
            clk_ring bottom ring_* bottom scan_* bottom
        }
    }
}
set target [dict get $targets $level]
set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}
proc pass {message} { puts "ok   $message" }

set block [ord::get_db_block]
set die [$block getDieArea]

# SETTINGS OF THE FLOW
proc setting {file name} {
    set text [read [set channel [open $file]]]
    close $channel
    if {![regexp -line "^\\s*set $name\\s+(\\S+)" $text -> value]} {
        fail "$file sets no $name"
        return ""
    }
    return $value
}
set utilization_setting [setting $level_dir/floorplan.tcl utilization]
set halo [setting $level_dir/floorplan.tcl macro_halo]
set signal_layers [setting $level_dir/layers.tcl signal_layers]
set clock_layers [setting $level_dir/layers.tcl clock_layers]
set chain_limit [setting $level_dir/scan.tcl chain_limit]

if {$utilization_setting ne "" && abs($utilization_setting * 100 - [dict get $target utilization]) > 0.01} {
    fail "the floorplan aims at [expr {$utilization_setting * 100}]% utilization, not [dict get $target utilization]%"
}
if {$halo ne "" && $halo < [dict get $target least_halo]} {
    fail "macro halo of $halo um is under [dict get $target least_halo] um"
}
foreach {kind layers} [list signal $signal_layers clock $clock_layers] {
    if {[lindex [split $layers -] end] ne [dict get $target top_layer]} {
        fail "$kind routing ends on [lindex [split $layers -] end], not [dict get $target top_layer]"
    }
}
if {$chain_limit ne "" && $chain_limit > [dict get $target chain_limit]} {
    fail "the flow allows chains of $chain_limit flops"
}

# UTILIZATION
# Standard-cell area of the netlist entering placement, over the rows that cells may use.
set db [ord::get_db]
set def [open $results/6_stitched.def]
set in_components 0
set cell_area 0.0
while {[gets $def line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set in_components 1; continue }
    if {[string match "END COMPONENTS*" $line]} break
    if {!$in_components || ![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} continue
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        fail "6_stitched.def names an unknown cell $master_name"
        continue
    }
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
close $def
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set utilization [expr {100.0 * $cell_area / $row_area}]
set line [format "utilization %.1f%% (%.0f um2 of cells in %.0f um2 of rows)" $utilization $cell_area $row_area]
if {abs($utilization - [dict get $target utilization]) > [dict get $target tolerance]} { fail $line } else { pass $line }

# MACROS: KEEP-OUTS AND ORIENTATION
set margin [dbu [expr {$halo eq "" ? 0 : $halo}]]
foreach macro [macro_instances] {
    set name [$macro getName]
    set box [$macro getBBox]
    set xl [expr {[$box xMin] - $margin}]
    set yl [expr {[$box yMin] - $margin}]
    set xh [expr {[$box xMax] + $margin}]
    set yh [expr {[$box yMax] + $margin}]
    set intruders 0
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < $xh && [$area xMax] > $xl && [$area yMin] < $yh && [$area yMax] > $yl} { incr intruders }
    }
    if {$intruders} { fail "$name: $intruders rows within its keep-out" } else { pass "$name: keep-out of $halo um clear" }

    set fixed ""
    if {[dict exists $target orientation]} {
        dict for {pattern orient} [dict get $target orientation] {
            if {[string match $pattern $name]} { set fixed $orient }
        }
    }
    if {$fixed ne ""} {
        if {[$macro getOrient] ne $fixed} {
            fail "$name: turned [$macro getOrient], not $fixed"
        } else {
            pass "$name: $fixed"
        }
        continue
    }

    set pins {}
    foreach mterm [[$macro getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set iterm [$macro findITerm [$mterm getName]]
        if {[$iterm getNet] eq "NULL"} continue
        lappend pins [$iterm getBBox]
    }
    if {![llength $pins]} {
        fail "$name: no signal pin is connected"
        continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap pin $pins { expr {([$pin xMin] + [$pin xMax]) / 2.0} }]] / [llength $pins]}]
    set y [expr {[tcl::mathop::+ {*}[lmap pin $pins { expr {([$pin yMin] + [$pin yMax]) / 2.0} }]] / [llength $pins]}]
    set gaps [list left [expr {$x - [$box xMin]}] right [expr {[$box xMax] - $x}] bottom [expr {$y - [$box yMin]}] top [expr {[$box yMax] - $y}]]
    set side [lindex [lsort -stride 2 -index 1 -real $gaps] 0]
    set wanted ""
    dict for {pattern facing} [dict get $target facing] {
        if {[string match $pattern $name]} { set wanted $facing; break }
    }
    if {$wanted eq ""} {
        fail "$name: no target for its orientation"
    } elseif {$side ne $wanted} {
        fail "$name: pins face $side ([$macro getOrient]), not $wanted"
    } else {
        pass "$name: pins face $side ([$macro getOrient])"
    }
}

# SECTOR COLUMN
# One column, sector 0 at the north, plain channels of the target width between them.
if {[dict exists $target channel]} {
    set column {}
    foreach inst [instances_of sector] {
        regexp {u_sector([0-9])$} [$inst getName] -> index
        lappend column [list $index [$inst getBBox]]
    }
    set column [lsort -integer -index 0 $column]
    for {set i 1} {$i < [llength $column]} {incr i} {
        set above [lindex $column $i-1 1]
        set below [lindex $column $i 1]
        set gap [microns [expr {[$above yMin] - [$below yMax]}]]
        if {[$above xMin] != [$below xMin]} {
            fail "sectors [expr {$i - 1}] and $i are not in one column"
        } elseif {abs($gap - [dict get $target channel]) > 0.5} {
            fail "channel between sectors [expr {$i - 1}] and $i is $gap um, not [dict get $target channel] um"
        } else {
            pass "channel between sectors [expr {$i - 1}] and $i: $gap um"
        }
        set cells 0
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMin] < [$above yMin] && [$box yMax] > [$below yMax] && [$box xMax] > [$below xMin] && [$box xMin] < [$below xMax]} { incr cells }
        }
        if {$cells} { fail "$cells rows in the channel between sectors [expr {$i - 1}] and $i" }
    }
}

# PINS
set wrong 0
set count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set wanted ""
    dict for {pattern side} [dict get $target sides] {
        if {[string match $pattern $name]} { set wanted $side; break }
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "port $name has no pin"
        incr wrong
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= [$die xMin]} {
        set side left
    } elseif {[$box xMax] >= [$die xMax]} {
        set side right
    } elseif {[$box yMin] <= [$die yMin]} {
        set side bottom
    } elseif {[$box yMax] >= [$die yMax]} {
        set side top
    } else {
        set side inside
    }
    incr count
    if {$wanted eq "" || $side ne $wanted} {
        fail "port $name is on the $side edge, not [expr {$wanted eq "" ? "a listed one" : $wanted}]"
        incr wrong
    }
    if {$layer ni {Metal2 Metal3 Metal4 Metal5 TopMetal1}} {
        fail "port $name is on $layer"
        incr wrong
    }
}
if {!$wrong} { pass "$count ports on their edges" }

# SCAN CHAINS
set scan_masters [dict values $scan_equivalent]

# Output pin of a buffer or inverter that repair may have put on a chain, with its inversion
proc repeater_output {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        return [list [$inst findITerm X] 0]
    }
    if {[string match sg13g2_inv_* $master]} {
        return [list [$inst findITerm Y] 1]
    }
    return {}
}

# Scan data pins that a net reaches through repeaters, each with the number of inversions
proc scan_loads {net {inversions 0}} {
    global scan_masters
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD" && [[$inst getMaster] getName] in $scan_masters} {
            lappend found [list $inst $inversions]
            continue
        }
        set repeater [repeater_output $inst]
        if {![llength $repeater]} continue
        lassign $repeater out inverts
        if {[$out getNet] ne "NULL"} {
            lappend found {*}[scan_loads [$out getNet] [expr {$inversions + $inverts}]]
        }
    }
    return $found
}

# Inversions on the way from a net to a port through repeaters, or -1 if it is not reached
proc port_inversions {net port {inversions 0}} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $port] >= 0} { return $inversions }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set repeater [repeater_output [$iterm getInst]]
        if {![llength $repeater]} continue
        lassign $repeater out inverts
        if {[$out getNet] eq "NULL"} continue
        set found [port_inversions [$out getNet] $port [expr {$inversions + $inverts}]]
        if {$found >= 0} { return $found }
    }
    return -1
}

set on_chain {}
foreach number [dict get $target chains] {
    set input [$block findBTerm "scan_in\[$number\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        fail "chain $number: scan_in\[$number\] drives nothing"
        continue
    }
    set length 0
    set inverted 0
    set loads [scan_loads [$input getNet]]
    set last ""
    while {[llength $loads] == 1} {
        lassign [lindex $loads 0] last inversions
        incr inverted $inversions
        if {[dict exists $on_chain $last]} {
            fail "chain $number: [$last getName] is on two chains"
            break
        }
        dict set on_chain $last $number
        incr length
        set net [[$last findITerm Q] getNet]
        if {$net eq "NULL"} break
        set loads [scan_loads $net]
    }
    if {[llength $loads] > 1} {
        fail "chain $number forks after $length flops"
        continue
    }
    set tail -1
    if {$last ne ""} { set tail [port_inversions [[$last findITerm Q] getNet] "scan_out\[$number\]"] }
    if {$tail < 0} {
        fail "chain $number does not reach scan_out\[$number\]"
        continue
    }
    if {($inverted + $tail) % 2} {
        fail "chain $number inverts its data"
        continue
    }
    set functional {}
    foreach iterm [[[$last findITerm Q] getNet] getITerms] {
        if {![$iterm isOutputSignal]} { lappend functional $iterm }
    }
    set first_stage [expr {[llength $functional] == 1 && [[[lindex $functional 0] getMTerm] getName] eq "D"}]
    if {$length > [dict get $target chain_limit]} {
        fail "chain $number has $length flops"
    } elseif {$first_stage} {
        fail "chain $number ends on [$last getName], which feeds one flop alone, as a synchronizer's first stage does"
    } else {
        pass "chain $number: $length flops"
    }
}
set flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    incr flops
}
# The reset flops of scan_exclude stay plain flops on purpose.
source $level_dir/scan.tcl
set plain 0
set kept 0
foreach inst [$block getInsts] {
    if {![dict exists $scan_equivalent [[$inst getMaster] getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[llength [lmap pattern $scan_exclude { expr {[string match $pattern $name] ? 1 : [continue]} }]]} {
        incr kept
    } else {
        incr plain
    }
}
if {$plain} { fail "$plain flops are not scan flops" }
if {$kept} { pass "$kept flops kept out of the chains, as scan_exclude lists them" }
if {$level eq "sector" && [dict size $on_chain] != $flops} {
    fail "[expr {$flops - [dict size $on_chain]}] of $flops scan flops are on no chain"
}

if {$failures} {
    puts "Floorplan check: $failures failures"
    exit 1
}
puts "Floorplan check passed"
