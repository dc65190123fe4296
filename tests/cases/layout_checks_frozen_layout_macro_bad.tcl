# Moved macro for the frozen layout check
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the first macro by name
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [$inst getName] $inst]
    }
}
lassign [lindex [lsort -index 0 $macros] 0] name macro

# Move it ten sites (0.54 um) east. The database refuses to move a FIRM instance, so the status is
# lowered for the move and put back after it.
lassign [$macro getLocation] x y
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + round(0.54 * $dbu)}] $y
$macro setPlacementStatus $status
puts "frozen_layout case: macro $name moved from ($x, $y) to [$macro getLocation]"
