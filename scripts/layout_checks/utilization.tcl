# Core utilization
source [file dirname [info script]]/common.tcl

open_layout utilization
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Sum the placed area by class, leaving fill and decap out
array set area {logic 0.0 tap 0.0 macro 0.0 fill 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class [cell_class $master]
    set area($class) [expr {$area($class) + [master_area $master]}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
if {$core_area == 0} {
    abandon utilization "the database has no core area"
}

set used [expr {$area(logic) + $area(tap) + $area(macro)}]
set utilization [expr {$used / $core_area}]
set details [list [format "standard cells %.0f um2, taps %.0f um2, macros %.0f um2, fill left out %.0f um2" \
    $area(logic) $area(tap) $area(macro) $area(fill)]]
finish utilization [expr {$utilization <= $target_utilization}] \
    [format "%.2f%% of the %.0f um2 core (%.0f um2 used), limit %.1f%%" [expr {100 * $utilization}] $core_area $used \
        [expr {100 * $target_utilization}]] $details
