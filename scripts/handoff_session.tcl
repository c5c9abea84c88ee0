set task $::env(CHECK_TASK)
set output $::env(CHECK_OUT)

proc write_file {name text} {
    set file [open $name w]
    puts -nonewline $file $text
    close $file
}

# DESIGN
foreach library $::env(CHECK_LIBS) {
    read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
if {$::env(CHECK_SPEF) ne ""} {
    with_output_to_variable messages { read_spef $::env(CHECK_SPEF) }
    write_file $output.spef_messages $messages
}

# Worst slack of every port at both path delays, or '-' where no path is timed
proc port_slacks {} {
    set lines {}
    foreach {direction ports option} [list in [all_inputs -no_clocks] -from out [all_outputs] -to] {
        foreach name [lsort [lmap port $ports { get_name $port }]] {
            foreach delay {max min} {
                with_output_to_variable text {
                    report_checks $option [get_ports $name] -path_delay $delay -format end -digits 4
                }
                set slack -
                regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack
                lappend lines "$name $direction $delay $slack"
            }
        }
    }
    return [join $lines \n]\n
}

# TASK
switch $task {
    sdc {
        with_output_to_variable messages { read_sdc $::env(CHECK_SDC) }
        write_file $output.messages $messages
        write_sdc $output
    }
    reference {
        # The project's constraints, read as sign-off reads them on a built clock tree
        set ::clock_tree_built 1
        read_sdc $::env(CHECK_SDC)
        set_propagated_clock [all_clocks]
        write_sdc $output
    }
    layout - model {
        with_output_to_variable messages { read_sdc $::env(CHECK_SDC) }
        write_file $output.messages $messages
        write_file $output [port_slacks]
    }
    default {
        puts "unknown task $task"
        exit 1
    }
}
