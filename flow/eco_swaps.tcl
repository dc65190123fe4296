# Qeshm-UBD in-place swap procedures

# Pins of a max-slew violator report, stopping on a violator line that does not parse
proc slew_violators {report} {
    set pins {}
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> pin_name]} {
            lappend pins $pin_name
        } elseif {[regexp {VIOLATED} $line]} {
            utl::error FLW 90 "eco: unparsed slew report line: $line"
        }
    }
    return $pins
}

# Each instance's master and place
proc instance_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $places
}

# Swaps since the given places, stopping on any change beyond a swap within the footprint
proc swaps_in_place {before} {
    set faults 0
    set swaps {}
    set insts [[ord::get_db_block] getInsts]
    foreach inst $insts {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            incr faults
            continue
        }
        lassign [dict get $before $name] master x y
        set new_master [$inst getMaster]
        if {[list $x $y] ne [$inst getLocation]} {
            incr faults
        } elseif {$master ne [$new_master getName]} {
            set old_master [[ord::get_db] findMaster $master]
            if {[$old_master getWidth] != [$new_master getWidth] || [$old_master getHeight] != [$new_master getHeight]} {
                incr faults
            }
            lappend swaps [list $name $master [$new_master getName]]
        }
    }
    if {$faults || [llength $insts] != [dict size $before]} {
        utl::error FLW 92 "eco: $faults cells added, moved or resized out of their footprint"
    }
    return $swaps
}
