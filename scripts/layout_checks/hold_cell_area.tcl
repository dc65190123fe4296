# Hold cell area
source [file dirname [info script]]/common.tcl

open_layout hold_cell_area
set pattern [expr {[info exists ::env(HOLD_CELL_PATTERN)] ? $::env(HOLD_CELL_PATTERN) : "hold\[0-9\]*"}]

# Sum the logic cell area and the part of it in hold cells
set cell_area 0.0
set hold_area 0.0
set hold_count 0
array set hold_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[cell_class $master] ne "logic"} continue
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    if {[string match $pattern [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        incr hold_masters([$master getName])
    }
}
if {$cell_area == 0} {
    abandon hold_cell_area "the database holds no standard cells"
}

set details {}
foreach name [lsort [array names hold_masters]] {
    lappend details "$name: $hold_masters($name)"
}
set share [expr {$hold_area / $cell_area}]
finish hold_cell_area [expr {$share < $hold_area_share_max}] \
    [format "%s hold cells (%s) take %.0f um2, %.2f%% of %.0f um2 of standard cells, limit %.0f%%" \
        [thousands $hold_count] $pattern $hold_area [expr {100 * $share}] $cell_area [expr {100 * $hold_area_share_max}]] \
    $details
