# Slew at every pin of the clock network, at one corner and mode, against the limit that the
# constraints set with set_max_transition -clock_path. Without such a limit there is nothing to
# measure, and the check says so. It reads both levels flat, or with LEVEL_NAME set one level
# alone under its own constraints, where a sector's clock ports have the driver that its
# constraints give them.
set mode $::env(FLAT_MODE)
set scope [expr {[info exists ::env(LEVEL_NAME)] ? $::env(LEVEL_NAME) : "flat"}]
set sdc_file constraints/[expr {$scope eq "flat" ? "matcher" : $scope}]_$mode.sdc
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} { set sdc_file $::env(FLAT_SDC) }

# Limits as the constraints state them, through the files that they source
proc clock_path_limits {file} {
    if {![file exists $file]} {
        puts "FAIL cannot run: $file is missing"
        exit 1
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set limits {}
    foreach line [split $text \n] {
        if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]} $line -> name]} {
            lappend limits {*}[clock_path_limits [file join [file dirname $file] $name]]
        } elseif {[regexp {^\s*set_max_transition\s+([0-9.]+)\s.*-clock_path} $line -> value]} {
            lappend limits $value
        }
    }
    return $limits
}
set limits [clock_path_limits $sdc_file]
if {![llength $limits]} {
    puts "skipped: $sdc_file sets no set_max_transition -clock_path, so no clock slew limit applies"
    exit 0
}
set limit [tcl::mathfunc::min {*}$limits]

if {$scope eq "flat"} {
    source [file join [file dirname [info script]] flat_load.tcl]
} else {
    source [file join [file dirname [info script]] level_load.tcl]
}

# SLEW
# Every pin that carries a clock: tree cells, gates, muxes, register and macro clock pins. The
# timer's clocks property names the clocks at a pin of the clock network; is_clock marks only the
# registers' and macros' clock pins.
set pins 0
set sinks 0
set over {}
set worst 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin clocks] eq ""} continue
    incr pins
    if {[get_property $pin is_clock]} { incr sinks }
    set slew 0.0
    foreach edge {rise fall} {
        set value [get_property $pin slew_max_$edge]
        if {$value ne "" && $value > $slew} { set slew $value }
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} { lappend over [list [get_full_name $pin] $slew] }
}
if {!$sinks} { fail "cannot run: no register clock pin was found" }
if {$pins <= $sinks} { fail "cannot run: no pin of the clock network beside the registers' clock pins was found" }
set verdict [expr {[llength $over] ? "FAIL" : "ok"}]
puts [format "%-5s %-5s %-7s clock network pins %d (%d at registers and macros), slowest %.3f ns at %s, limit %.3f ns, over it %d  %s" \
    $mode $corner $scope $pins $sinks $worst $worst_pin $limit [llength $over] $verdict]
foreach item [lsort -real -decreasing -index 1 $over] {
    puts [format "clock pin over the limit: %-5s %-5s %-7s %s %.3f ns" $mode $corner $scope {*}$item]
}
exit [expr {[llength $over] > 0}]
