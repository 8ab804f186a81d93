read_db $::env(SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the second slice moved east, 20 um clear of the first
set first [[$block findInst u_slice_0] getBBox]
set moved [$block findInst u_slice_1]
set origin [$moved getLocation]
set shift [expr {[$first xMax] + 20 * $dbu - [[$moved getBBox] xMin]}]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[lindex $origin 0] + $shift}] [lindex $origin 1]

write_db $::env(BROKEN)
