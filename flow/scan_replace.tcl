source [file join [file dirname [info script]] common.tcl]
load_stage 2_floorplan
source $level_dir/scan.tcl

# SCAN FLOPS
# Each flop becomes its muxed-D twin with the same name and connections. The scan data pins stay
# open until the chains are stitched after the first global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set enable [$block findNet scan_en]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $enable
}

proc excluded {inst} {
    global scan_exclude matched
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} {
            dict incr matched $pattern
            return 1
        }
    }
    return 0
}

set matched {}
set replaced 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_equivalent $master_name]} continue
    if {[excluded $inst]} {
        puts "Kept out of the chains: [$inst getName]"
        incr kept
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_equivalent $master_name]] $name]
    foreach {pin net} $connections { [$twin findITerm $pin] connect $net }
    [$twin findITerm SCE] connect $enable
    incr replaced
}
puts "Scan flops swapped in: $replaced, flops kept out: $kept"

foreach pattern $scan_exclude {
    if {![dict exists $matched $pattern]} { stage_failed "no flop matches the scan exclusion $pattern" }
}
set left 0
set matched {}
foreach inst [$block getInsts] {
    if {[dict exists $scan_equivalent [[$inst getMaster] getName]] && ![excluded $inst]} { incr left }
}
if {$left} { stage_failed "$left flops have no scan twin" }

save_stage 3_scan
