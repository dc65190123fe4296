# Qeshm-UBD routed ECO: revision A's own edits

# Release the nets at the full route's last markers
# The router left R18's one marker, a via 13 nm from a grant macro's obstruction, through its last 60
# iterations. Routed again alone, with every other net held, the net can take another path.
set marker_report $::env(ECO_MARKER_REPORT)
set stream [open $marker_report]
while {[gets $stream line] >= 0} {
    foreach source [regexp -all -inline {net:\S+} $line] {
        set name [string range $source 4 end]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 90 "eco: marker net $name of $marker_report is not in the database"
        }
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || $name in $eco_released_nets} continue
        lappend eco_released_nets $name
        puts "eco: $name released, since a marker of $marker_report lies on it"
    }
}
close $stream

# Move the driver of each macro clock pin over macro_clock_slew_ps at SS next to the pin
# The macro's clock pin takes 25 fF, so its slew follows the resistance of the wire to it. R18 drove grant
# macro g_bank[5]'s pin, on the macro's west edge, from a buffer east of the macro (1.5 kohm, 73.4 ps at TT
# against 60 ps). Placed at the pin, the buffer drives a short wire, and the long one feeds only its input.
# The slow corner's slew is the higher, so the TT limit is applied to it.
set macro_clock_slew_ps 60
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach inst [macro_instances] {
    set macro_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "NULL"} continue
        set slew [get_property [get_pins [$iterm getName]] slew_max]
        if {$slew <= $macro_clock_slew_ps} continue
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set out_box [[$driver findITerm Y] getBBox]
        set reach [expr {(abs(([$out_box xMin] + [$out_box xMax]) / 2 - $pin_x)
            + abs(([$out_box yMin] + [$out_box yMax]) / 2 - $pin_y)) / double($dbu)}]

        # Put the driver outside the macro's edge that holds the pin
        set master [$driver getMaster]
        set gap [expr {$dbu / 2}]
        if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
            set x [expr {[$macro_box xMin] - [$master getWidth] - $gap}]
        } else {
            set x [expr {[$macro_box xMax] + $gap}]
        }
        set y [expr {$pin_y - [$master getHeight] / 2}]
        set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
        set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
        lappend eco_moved_cells [$driver getName]
        puts [format "eco: %s moved next to %s/%s, %.1f um from it before, %.1f ps of slew at SS" \
            [$driver getName] [$inst getName] [[$iterm getMTerm] getName] $reach $slew]
    }
}
