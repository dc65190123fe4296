# SLVT share beyond its limit for the SLVT share check
set block [ord::get_db_block]
set db [ord::get_db]

# Count the logic cells and the SLVT ones among them
set cells {}
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    lappend cells $inst
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}

# Swap LVT and RVT cells to their SLVT twins until 40% of the cells are SLVT
set goal [expr {int(0.40 * [llength $cells]) + 1}]
set swapped 0
foreach inst $cells {
    if {$slvt >= $goal} break
    if {![regsub {_ASAP7_75t_[LR]$} [[$inst getMaster] getName] {_ASAP7_75t_SL} twin]} continue
    set master [$db findMaster $twin]
    if {$master eq "NULL"} continue
    $inst swapMaster $master
    incr slvt
    incr swapped
}
puts "slvt_share case: $swapped cells swapped to SLVT"
