# Clock-pin slew at every pin of the clock network, at one corner and mode, against the limit that
# the constraints set with set_max_transition -clock_path. Without such a limit there is nothing to
# measure, and the check says so.
set mode $::env(FLAT_MODE)
set sdc_file constraints/matcher_$mode.sdc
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

source [file join [file dirname [info script]] flat_load.tcl]

# SLEW
# Every pin that carries a clock: tree cells, gates, muxes and register clock pins.
set pins 0
set over 0
set worst 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical *] {
    if {![get_property $pin is_clock]} continue
    incr pins
    set slew 0.0
    foreach edge {rise fall} {
        set value [get_property $pin slew_max_$edge]
        if {$value ne "" && $value > $slew} { set slew $value }
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} { incr over }
}
if {!$pins} { fail "cannot run: no clock pin was found" }
set verdict [expr {$over ? "FAIL" : "ok"}]
puts [format "%-5s %-5s clock pins %d, slowest %.3f ns at %s, limit %.3f ns, over it %d  %s" \
    $mode $corner $pins $worst $worst_pin $limit $over $verdict]
exit [expr {$over > 0}]
