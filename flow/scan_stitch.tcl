source [file join [file dirname [info script]] common.tcl]
load_stage 5_global
source $level_dir/scan.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_masters [dict values $scan_equivalent]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Net on a pin, made if the pin has none
proc net_of {iterm} {
    global block link_count
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_link_[incr link_count]"]
        $iterm connect $net
    }
    return $net
}
set link_count 0

# FLOPS BY CLOCK GROUP
set group_of {}
foreach group $scan_groups {
    foreach clock [dict get $group clocks] {
        foreach cell [all_registers -clock $clock -cells] {
            dict set group_of [string map {\\ {}} [get_full_name $cell]] [dict get $group chains]
        }
    }
}
set members {}
set stray 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $group_of $name]} {
        puts "Scan flop $name is on no clock of a scan group"
        incr stray
        continue
    }
    dict lappend members [dict get $group_of $name] $inst
}
if {$stray} { stage_failed "$stray scan flops belong to no chain" }

# SEGMENTS
# A flop whose output feeds only the data pin of another flop keeps that flop right behind it,
# so no chain ends on the first stage of a synchronizer and shift registers stay in order.
set next {}
set has_previous {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend loads $iterm
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} continue
    set load [lindex $loads 0]
    set follower [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || [[$follower getMaster] getName] ni $scan_masters} continue
    if {$follower eq $inst || [dict exists $has_previous $follower]} continue
    dict set next $inst $follower
    dict set has_previous $follower 1
}

# CHAINS BY LOCATION
# Each group is cut into upright strips, one per chain. A group that names a chain of an earlier
# group is appended to that chain's end, so the earlier group leaves those chains shorter and all
# chains end up about equal. A chain climbs the west half of its strip and comes down the east
# half, so it starts and ends at the south edge beside the scan ports.
set chains {}
set later_groups [lrange $scan_groups 1 end]
foreach group $scan_groups {
    set numbers [dict get $group chains]
    set later [lrange $later_groups 0 end]
    set later_groups [lrange $later_groups 1 end]
    if {![dict exists $members $numbers]} continue

    set reserved {}
    foreach other $later {
        set other_numbers [dict get $other chains]
        if {![dict exists $members $other_numbers]} continue
        set other_share [expr {double([llength [dict get $members $other_numbers]]) / [llength $other_numbers]}]
        foreach number $other_numbers {
            set before [expr {[dict exists $reserved $number] ? [dict get $reserved $number] : 0.0}]
            dict set reserved $number [expr {$before + $other_share}]
        }
    }
    set flops [dict get $members $numbers]
    set segments {}
    foreach inst $flops {
        if {[dict exists $has_previous $inst]} continue
        set segment [list $inst]
        while {[dict exists $next [lindex $segment end]]} {
            lappend segment [dict get $next [lindex $segment end]]
        }
        lappend segments [list {*}[centre $inst] $segment]
    }
    set placed [tcl::mathop::+ {*}[lmap segment $segments { llength [lindex $segment 2] }]]
    if {$placed != [llength $flops]} { stage_failed "[expr {[llength $flops] - $placed}] flops lie on closed loops of flops" }

    set count [llength $numbers]
    set total [expr {double([llength $flops])}]
    foreach number $numbers {
        if {[dict exists $reserved $number]} { set total [expr {$total + [dict get $reserved $number]}] }
    }
    set bounds {}
    set bound 0.0
    foreach number $numbers {
        set bound [expr {$bound + $total / $count - ([dict exists $reserved $number] ? [dict get $reserved $number] : 0.0)}]
        lappend bounds $bound
    }
    set strip {}
    set taken 0
    set index 0
    foreach segment [lsort -integer -index 0 $segments] {
        lappend strip $segment
        incr taken [llength [lindex $segment 2]]
        if {$taken >= [lindex $bounds $index] - 0.5 || $segment eq [lindex [lsort -integer -index 0 $segments] end]} {
            set middle [lindex [lsort -integer -index 0 $strip] [expr {[llength $strip] / 2}] 0]
            set west {}
            set east {}
            foreach part $strip {
                if {[lindex $part 0] < $middle} { lappend west $part } else { lappend east $part }
            }
            set order {}
            foreach part [concat [lsort -integer -index 1 $west] [lsort -integer -decreasing -index 1 $east]] {
                lappend order {*}[lindex $part 2]
            }
            dict lappend chains [lindex $numbers $index] {*}$order
            set strip {}
            incr index
        }
    }
    if {$index != $count} { stage_failed "scan group $numbers made $index chains, not $count" }
}

# STITCHING
dict for {number order} $chains {
    if {[llength $order] > $chain_limit} {
        stage_failed "chain $number has [llength $order] flops, over the limit of $chain_limit"
    }
    set input [$block findBTerm "scan_in\[$number\]"]
    set output [$block findBTerm "scan_out\[$number\]"]
    if {$input eq "NULL" || $output eq "NULL"} { stage_failed "scan port $number is missing" }

    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$number\]"]
        $input connect $net
    }
    foreach inst $order {
        [$inst findITerm SCD] connect $net
        set net [net_of [$inst findITerm Q]]
    }

    # The RTL ties the scan output low; a buffer from the last flop takes the tie's place.
    set port_net [$output getNet]
    foreach iterm [$port_net getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        if {[llength [lmap pin [$driver getITerms] { expr {[$pin getNet] ne "NULL" ? 1 : [continue]} }]] == 0} {
            odb::dbInst_destroy $driver
        }
    }
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] "scan_out_buffer_$number"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    $buffer setLocation {*}[centre [lindex $order end]]
    $buffer setPlacementStatus PLACED
    puts "Chain $number: [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# SCAN PORTS
# The pins were placed before the chains existed. Each scan port now moves along the south edge to
# below the pins that it joins, so that no chain end has a long way to its port. A port never
# stands below a partition, where its wire would have no room between the partition and the edge.
# Pins keep two tracks between them.
set_level_layers
set die [$block getDieArea]
set shadows {}
foreach partition [macro_instances] {
    if {[[$partition getMaster] getName] in $sram_masters} continue
    set box [$partition getBBox]
    lappend shadows [list [expr {[$box xMin] - [dbu 20]}] [expr {[$box xMax] + [dbu 20]}]]
}
proc in_shadow {x} {
    global shadows
    foreach span $shadows {
        if {$x > [lindex $span 0] && $x < [lindex $span 1]} { return 1 }
    }
    return 0
}
set pitch [dbu 0.48]
set moving {}
set taken {}
foreach port [$block getBTerms] {
    set name [$port getName]
    set scan [expr {[string match scan_in* $name] || [string match scan_out* $name]}]
    if {$scan && [$port getNet] ne "NULL"} { lappend moving $port; continue }
    foreach pin [$port getBPins] {
        set box [$pin getBBox]
        if {[$box yMin] == [$die yMin]} { lappend taken [expr {([$box xMin] + [$box xMax]) / 2}] }
    }
}
foreach port $moving {
    set xs {}
    foreach iterm [[$port getNet] getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} { lappend xs $x }
    }
    if {![llength $xs]} continue
    set wanted [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs] / $pitch)}]
    for {set step 0} {$step < 20000} {incr step} {
        set track [expr {$wanted + ($step % 2 ? -($step + 1) / 2 : $step / 2)}]
        set x [expr {$track * $pitch}]
        if {$x < [$die xMin] + [dbu 20] || $x > [$die xMax] - [dbu 20] || [in_shadow $x]} continue
        if {[llength [lmap other $taken { expr {abs($other - $x) < 2 * $pitch ? 1 : [continue]} }]] == 0} break
    }
    lappend taken $x
    set box [[lindex [$port getBPins] 0] getBBox]
    place_pin -pin_name [$port getName] -layer $pin_layer_vertical \
        -location [list [microns $x] [microns [expr {[$die yMin] + [$box dy] / 2}]]] \
        -pin_size [list [microns [$box dx]] [microns [$box dy]]]
}

global_connect
check_constraints
save_stage 6_stitched
write_verilog $results/6_stitched.v
