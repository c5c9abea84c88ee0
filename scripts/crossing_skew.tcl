source [file join [file dirname [info script]] flat_load.tcl]

set limit_crossing 0.7
set limit_insertion 5.9
set limit_skew 0.7

# REGISTERS BY CLOCK
# Register clock pins of every domain, flat across the partitions. SRAMs are left out, since they
# are no sinks of a tree, and so are the ring's registers, whose clock mux passes clk_core only in
# shift mode.
set arrival {}
set ring {}
foreach pin [all_registers -clock clk_ring -clock_pins] { dict set ring [get_full_name $pin] 1 }
foreach clock {clk_core clk_hit clk_bx} {
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro] || [string match RM_* [get_property $cell ref_name]]} continue
        if {[dict exists $ring [get_full_name $pin]]} continue
        set time [clock_arrival $pin]
        if {$time eq ""} continue
        dict set arrival [get_full_name [$pin instance]] $time
        dict set domain [get_full_name [$pin instance]] $clock
        dict lappend times $clock $time
        incr count
    }
    if {!$count} { fail "cannot run: no register of $clock has a clock arrival" }
}

# DOMAINS
set failed 0
puts [format "%-9s %-5s %9s %12s %10s %10s" clock corner registers insertion_ns spread_ns verdict]
foreach clock {clk_core clk_hit clk_bx} {
    set values [dict get $times $clock]
    set first ""
    dict for {name time} $arrival {
        if {[dict get $domain $name] ne $clock} continue
        if {$first eq "" || $time < [dict get $arrival $first]} { set first $name }
    }
    set latest [tcl::mathfunc::max {*}$values]
    set spread [expr {$latest - [tcl::mathfunc::min {*}$values]}]
    set verdict [expr {$latest > $limit_insertion || $spread > $limit_skew ? "FAIL" : "ok"}]
    if {$verdict eq "FAIL"} { set failed 1 }
    puts [format "%-9s %-5s %9d %12.3f %10.3f %10s  earliest %s" $clock $corner [llength $values] $latest $spread $verdict $first]
}

# CROSSING PAIRS
# A pair is a register of a divided clock and a clk_core register joined through its D pin, in
# either direction.
proc registers_behind {pin direction} {
    if {$direction eq "in"} {
        set found [get_fanin -to $pin -flat -startpoints_only -trace_arcs enabled]
    } else {
        set found [get_fanout -from $pin -flat -endpoints_only -trace_arcs enabled]
    }
    set names {}
    foreach point $found {
        set inst [$point instance]
        if {$inst eq "NULL" || $inst eq ""} continue
        if {$direction eq "out" && [get_name [$point port]] ne "D"} continue
        lappend names [get_full_name $inst]
    }
    lsort -unique $names
}

set pairs 0
set worst 0.0
set worst_pair ""
foreach {name clock} $domain {
    if {$clock eq "clk_core"} continue
    set capture [get_pins $name/D]
    set launch [get_pins $name/Q]
    foreach {direction pin} [list in $capture out $launch] {
        if {![llength $pin]} continue
        foreach other [registers_behind $pin $direction] {
            if {![dict exists $domain $other] || [dict get $domain $other] ne "clk_core"} continue
            set difference [expr {[dict get $arrival $other] - [dict get $arrival $name]}]
            incr pairs
            if {abs($difference) > abs($worst)} {
                set worst $difference
                set worst_pair [expr {$direction eq "in" ? "$other -> $name" : "$name -> $other"}]
            }
        }
    }
}
if {!$pairs} { fail "cannot run: no crossing pair between clk_core and a divided clock was found" }
set verdict [expr {abs($worst) > $limit_crossing ? "FAIL" : "ok"}]
if {$verdict eq "FAIL"} { set failed 1 }
puts [format "crossing pairs %d at %s: largest clk_core minus divided arrival %.3f ns (limit %.1f) %s" \
    $pairs $corner $worst $limit_crossing $verdict]
puts "worst pair: $worst_pair"
exit $failed
