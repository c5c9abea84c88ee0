source [file join [file dirname [info script]] flat_load.tcl]

# SLACK
# Setup and hold between every pair of registers and SRAMs of the flat design, partitions' inner
# paths included. Port paths are left to each level's sign-off: their budgets count from the mean
# clock arrival at the level's own registers, and read flat they would count from a mean that
# takes in the partitions' registers too.
set failed 0
set registers [all_registers]
foreach {check delay} {setup max hold min} {
    with_output_to_variable text { report_checks -path_delay $delay -from $registers -to $registers -group_path_count 100000 -format end -digits 3 }
    set worst ""
    set total 0.0
    set missing 0
    foreach line [split $text \n] {
        if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr missing
        }
    }
    if {$worst eq ""} { fail "cannot run: no $check check was timed" }
    set verdict [expr {$worst < 0 ? "FAIL" : "ok"}]
    if {$missing} { set failed 1 }
    puts [format "%-5s %-5s %-5s WNS %8.3f ns  TNS %9.3f ns  failing %6d  %s" $mode $corner $check $worst $total $missing $verdict]

    # The worst path of each group is printed, met or not, since a pass by a few picoseconds needs
    # reading too.
    report_checks -path_delay $delay -from $registers -to $registers -digits 3 -format full_clock_expanded \
        -fields {fanout cap slew}
}
exit $failed
