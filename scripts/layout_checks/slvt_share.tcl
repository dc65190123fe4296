# SLVT share of the standard cells
source [file dirname [info script]]/common.tcl

open_layout slvt_share

# Count the logic cells by threshold voltage
set total 0
array set by_vt {L 0 R 0 SL 0 other 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[cell_class $master] ne "logic"} continue
    incr total
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        incr by_vt($vt)
    } else {
        incr by_vt(other)
    }
}
if {!$total} {
    abandon slvt_share "the database holds no standard cells"
}

set share [expr {double($by_vt(SL)) / $total}]
set details [list [format "LVT %s, RVT %s, SLVT %s, other %s of %s cells (taps and fill aside)" \
    [thousands $by_vt(L)] [thousands $by_vt(R)] [thousands $by_vt(SL)] [thousands $by_vt(other)] [thousands $total]]]
finish slvt_share [expr {$share <= $slvt_share_max}] \
    [format "%.1f%% of the standard cells are SLVT (%s of %s), limit %.0f%%" [expr {100 * $share}] \
        [thousands $by_vt(SL)] [thousands $total] [expr {100 * $slvt_share_max}]] $details
