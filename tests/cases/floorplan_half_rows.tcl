# A sector floorplan that has lost every second row, which doubles its utilization. The floorplan
# check must fail on it.
set index 0
foreach row [[ord::get_db_block] getRows] {
    if {[incr index] % 2} { odb::dbRow_destroy $row }
}
