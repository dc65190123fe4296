# Weak clock tree for the clock slew check
set block [ord::get_db_block]
set db [ord::get_db]

# Swap every buffer, inverter and gate on the clock trees to the weakest cell of its kind
set weakest {BUF HB1xp67_ASAP7_75t_R CLKBUF HB1xp67_ASAP7_75t_R HB HB1xp67_ASAP7_75t_R INV INVxp33_ASAP7_75t_R ICG ICGx1_ASAP7_75t_R}
set nets [list [[$block findBTerm clk_core] getNet] [[$block findBTerm clk_sched] getNet]]
set swapped 0
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {![regexp {^(CLKBUF|BUF|HB|INV|ICG)} [[$inst getMaster] getName] -> kind]} continue
        if {$kind eq "ICG" && [[$iterm getMTerm] getName] ne "CLK"} continue
        $inst swapMaster [$db findMaster [dict get $weakest $kind]]
        incr swapped
        foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
}
puts "clock_slew case: $swapped tree cells swapped to the weakest drive"
