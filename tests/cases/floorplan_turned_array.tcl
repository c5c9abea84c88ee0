# A sector floorplan with two faults: the u array turned so that its pins face the north edge,
# and the trip_valid port moved to the west edge. The floorplan check must fail on both.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[regexp {u_(writer_)?u(_array)?\\?/} [$inst getName]] && [[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setLocation [$box xMin] [$box yMin]
    }
}
set pin [lindex [[$block findBTerm trip_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set bottom [$box yMin]
set top [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 $bottom $width $top
