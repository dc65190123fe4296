# Widened supply strap for the frozen layout check
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m8 [[ord::get_db_tech] findLayer M8]

# Find the lowest M8 strap of VDD
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m8} {
            lappend straps [list [$box yMin] $box]
        }
    }
}
lassign [lindex [lsort -integer -index 0 $straps] 0] - strap

# Widen it by 0.1 um on each side across its width
set grow [expr {round(0.1 * $dbu)}]
set swire [$strap getSWire]
set box [list [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]]
lassign $box xlo ylo xhi yhi
if {[$strap getDX] > [$strap getDY]} {
    set ylo [expr {$ylo - $grow}]
    set yhi [expr {$yhi + $grow}]
} else {
    set xlo [expr {$xlo - $grow}]
    set xhi [expr {$xhi + $grow}]
}
set type [$strap getWireShapeType]
odb::dbSBox_destroy $strap
odb::dbSBox_create $swire $m8 $xlo $ylo $xhi $yhi $type
puts "frozen_layout case: VDD M8 strap $box widened to $xlo $ylo $xhi $yhi"
