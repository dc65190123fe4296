# Qeshm-UBD timing ECO: choice of the cell swaps
source [file dirname [info script]]/layout.tcl
source [file dirname [info script]]/extract.tcl

set ::clock_tree_built 1
read_views
read_db $::env(ECO_FROM)
read_constraints
set_parasitics_layers
set_repair_dont_use
set block [ord::get_db_block]

# Time on extracted parasitics. Extraction drops the router's patches from the wires, so this session
# only chooses the swaps and writes no database; eco.tcl applies them to the routed database.
extract_and_read 12_eco_before
report_clock_slack 12_eco_before
report_hold_slack 12_eco_before

# Note each instance's master and place
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair setup by swapping cells for faster ones of the same footprint only, so that no wire moves after
# the routed ECO that added cells. A swap marks its nets for the global router, which must be set up for it (else a crash in addDirtyNet).
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental
# Only Vt swaps keep the footprint: the kit's drive strengths share a Liberty footprint, so a size-up
# under -match_cell_footprint still widened 10 cells in R18.
repair_timing -setup -setup_margin $setup_margin_ps -sequence vt_swap -repair_tns 100 -skip_pin_swap \
    -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp

# Swap the flops and clock leaves of the paths still short
# The data cells are SLVT by now, so R18's worst path kept -17.9 ps after them. An SLVT launching flop
# has a faster clock-to-output and an SLVT capturing flop a shorter setup time, and a slower leaf buffer
# at the capture side lends the path time. Each swap is kept only where the paths' shortfall against
# eco_setup_target_ps falls and hold through the flops concerned stays above eco_hold_floor_ps (or its
# figure before the swap, if lower). The floor leaves revision B's 5 ps of added uncertainty and 7 ps for
# the final extraction.
set eco_setup_target_ps 2
set eco_hold_floor_ps 12

proc setup_shortfall {} {
    global eco_setup_target_ps
    set shortfall 0
    foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max $eco_setup_target_ps] {
        set shortfall [expr {$shortfall + [get_property $path slack] - $eco_setup_target_ps}]
    }
    return $shortfall
}

proc hold_slack_at {pins} {
    set paths [find_timing_paths -path_delay min -through $pins -group_path_count 1]
    if {![llength $paths]} { return 1e6 }
    return [get_property [lindex $paths 0] slack]
}

proc flop_pins {insts} {
    set pins {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                if {[[$iterm getMTerm] getName] ni {CLK SE}} {
                    lappend pins [get_pins [$iterm getName]]
                }
            }
        }
    }
    return $pins
}

proc try_swap {inst new_name insts {floor_ps ""}} {
    global eco_hold_floor_ps
    if {$floor_ps eq ""} { set floor_ps $eco_hold_floor_ps }
    set old_name [[$inst getMaster] getName]
    set new_master [[ord::get_db] findMaster $new_name]
    if {$new_master eq "NULL"} { return 0 }
    set pins [flop_pins $insts]
    set shortfall_before [setup_shortfall]
    set hold_before [hold_slack_at $pins]
    replace_cell [$inst getName] $new_name
    set shortfall_after [setup_shortfall]
    set hold_after [hold_slack_at $pins]
    if {$shortfall_after > $shortfall_before && $hold_after >= min($hold_before, $floor_ps)} {
        puts [format "eco: %s %s to %s, setup shortfall %.1f to %.1f ps, hold %.1f to %.1f ps" [$inst getName] \
            $old_name $new_name $shortfall_before $shortfall_after $hold_before $hold_after]
        return 1
    }
    replace_cell [$inst getName] $old_name
    puts [format "eco: %s kept as %s, setup shortfall %.1f ps with %s, hold %.1f to %.1f ps" [$inst getName] \
        $old_name $shortfall_after $new_name $hold_before $hold_after]
    return 0
}

proc flop_clock_driver {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc leaf_sinks {leaf} {
    set sinks {}
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks [$iterm getInst] }
    }
    return $sinks
}

# The buffer that drives a clock buffer's input, or NULL where that is not a buffer
proc clock_buffer_driver {inst} {
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return NULL }
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            set driver [$other getInst]
            if {[string match BUF* [[$driver getMaster] getName]]} { return $driver }
            return NULL
        }
    }
    return NULL
}

# The registers and macros below a clock buffer, through buffers, inverters and clock gates
proc clock_cone_sinks {inst} {
    set sinks {}
    set todo [list $inst]
    while {[llength $todo]} {
        set todo [lassign $todo current]
        foreach out [$current getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
            foreach iterm [[$out getNet] getITerms] {
                if {![$iterm isInputSignal]} continue
                set sink [$iterm getInst]
                if {[regexp {^(BUF|INV|ICG)} [[$sink getMaster] getName]]} {
                    lappend todo $sink
                } elseif {$sink ni $sinks} {
                    lappend sinks $sink
                }
            }
        }
    }
    return $sinks
}

# Repeat on the paths left, since each pass moves the worst ones
set block [ord::get_db_block]
set kept 0
for {set pass 1} {$pass <= 6} {incr pass} {
    set tried {}
    set pairs {}
    foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
        -slack_max $eco_setup_target_ps] {
        # A port at either end has no cell to swap: its name is left empty, which findInst does not match
        set names {}
        foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
            if {[$pin is_top_level_port]} {
                lappend names ""
            } else {
                lappend names [[sta::sta_to_db_inst [$pin instance]] getName]
            }
        }
        lappend pairs $names
    }
    set kept_before $kept
    foreach pair $pairs {
        lassign $pair launch_name capture_name
        foreach name [list $launch_name $capture_name] {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [dict exists $tried $name]} continue
            dict set tried $name 1
            if {![regexp {^(S?DF\w*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem]} continue
            incr kept [try_swap $inst ${stem}SL [list $inst]]
        }

        # Slow the capturing leaf, and speed up the launching one
        foreach {name from to} [list $capture_name L R $launch_name L SL] {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
            set leaf [flop_clock_driver $inst]
            if {$leaf eq "NULL" || [dict exists $tried [$leaf getName]]} continue
            if {![regexp "^(BUF\\w*_ASAP7_75t_)$from\$" [[$leaf getMaster] getName] -> stem]} continue
            dict set tried [$leaf getName] 1
            incr kept [try_swap $leaf $stem$to [leaf_sinks $leaf]]
        }
    }
    puts "eco: flop and clock leaf pass $pass kept [expr {$kept - $kept_before}] swaps"
    if {$kept == $kept_before} break
}
puts "eco: $kept flop and clock leaf swaps kept"

# Then slow the clock buffers above the capturing leaf, one level at a time up to three, for each path still
# short. This serves a path whose flops and leaves can give no more, such as one from a port into an SLVT
# flop behind an RVT leaf. It comes only after the passes above have settled, since such a buffer also
# delays the launch of every register below it, and swaps taken first left fewer for the flops and leaves.
# A swap is kept where the shortfall falls and hold through every register below the buffer stays above
# eco_climb_hold_floor_ps (or its figure before, if lower). That floor keeps the 7 ps for the final
# extraction but not revision B's 5 ps of added uncertainty, since B's ECO repairs hold to its own margins.
set eco_climb_hold_floor_ps 8
set climbed 0
set tried {}
# A swap invalidates the paths found before it, so only the endpoints' names are kept from them
set ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $eco_setup_target_ps] {
    set end [get_property $path endpoint]
    if {[$end is_top_level_port]} continue
    lappend ends [list [[sta::sta_to_db_inst [$end instance]] getName] [lindex [split [get_full_name $end] /] end]]
}
foreach end $ends {
    lassign $end name pin_name
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} continue
    set recheck [find_timing_paths -path_delay max -to [get_pins [[$inst findITerm $pin_name] getName]]]
    if {![llength $recheck] || [get_property [lindex $recheck 0] slack] >= $eco_setup_target_ps} continue
    set buffer [flop_clock_driver $inst]
    for {set level 1} {$level <= 3 && $buffer ne "NULL"} {incr level} {
        set buffer [clock_buffer_driver $buffer]
        if {$buffer eq "NULL" || [dict exists $tried [$buffer getName]]} break
        dict set tried [$buffer getName] 1
        if {![regexp {^(BUF\w*_ASAP7_75t_)L$} [[$buffer getMaster] getName] -> stem]} continue
        if {[try_swap $buffer ${stem}R [clock_cone_sinks $buffer] $eco_climb_hold_floor_ps]} {
            incr climbed
            break
        }
    }
}
puts "eco: $climbed clock buffer swaps above the leaves kept"
report_tns -digits 1
report_wns -digits 1

# Write the swaps, and stop on any change beyond a swap in place
set faults 0
set swaps {}
foreach inst [$block getInsts] {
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
if {$faults || [llength [$block getInsts]] != [dict size $before]} {
    utl::error FLW 80 "eco: $faults cells added, moved or resized out of their footprint"
}
set stream [open $out_dir/12_eco.swaps w]
foreach swap $swaps {
    puts $stream $swap
}
close $stream
puts "eco: [llength $swaps] cells to swap in place, written to $out_dir/12_eco.swaps"
