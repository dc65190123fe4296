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

# Worst hold slack in ps under each of the given SDCs, as a dictionary keyed by SDC
proc mode_worst_holds {sdcs} {
    set holds {}
    foreach sdc $sdcs {
        read_eco_constraints $sdc
        set paths [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            utl::error FLW 98 "eco: no hold path under $sdc"
        }
        dict set holds $sdc [get_property [lindex $paths 0] slack]
    }
    return $holds
}

# Stop where the worst hold under an SDC fell below the lower of its figure before the swaps and the floor
proc check_swap_hold {before floor_ps} {
    dict for {sdc before_ps} $before {
        set after_ps [dict get [mode_worst_holds [list $sdc]] $sdc]
        puts [format "timing: 12_eco_swap hold on %s %.1f to %.1f ps" $sdc $before_ps $after_ps]
        if {$after_ps < min($before_ps, $floor_ps)} {
            utl::error FLW 91 "eco: hold on $sdc fell to [format %.1f $after_ps] ps in the swaps"
        }
    }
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
