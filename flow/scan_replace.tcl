source [file join [file dirname [info script]] common.tcl]
load_stage 2_floorplan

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

set replaced 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_equivalent $master_name]} continue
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
puts "Scan flops swapped in: $replaced"

set left 0
foreach inst [$block getInsts] {
    if {[dict exists $scan_equivalent [[$inst getMaster] getName]]} { incr left }
}
if {$left} { stage_failed "$left flops have no scan twin" }

save_stage 3_scan
