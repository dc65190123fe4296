# Qeshm-UBD LEF abstract
source [file dirname [info script]]/common.tcl
if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
    set_thread_count $::env(THREADS)
}

# Read the final database
set database $out_dir/final.odb
if {![file exists $database]} {
    utl::error FLW 60 "abstract: missing $database"
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [$tech findLayer M7]

# Keep each reserved track open for a bus wire and its spacing to the obstruction on both sides
set track_step [expr {round(3 * $m7_pitch * $dbu)}]
set first_track [expr {round($m7_offset * $dbu)}]
set open_half [expr {round($m7_reserve_width * $dbu / 2) + [$m7 getSpacing]}]
set reserved {}
for {set track $first_track} {$track - $open_half < [$die xMax]} {incr track $track_step} {
    lappend reserved $track
}

# Cut the M7 obstruction into full-height strips between the open spans
set strips {}
set left [$die xMin]
foreach track [concat $reserved [expr {[lindex $reserved end] + $track_step}]] {
    set right [expr {min($track - $open_half, [$die xMax])}]
    if {$right - $left >= [$m7 getWidth]} {
        lappend strips [list $left $right]
    }
    set left [expr {$track + $open_half}]
}

# M7 shapes of a via placed with its bounding box at box
proc via_m7_boxes {via box} {
    global m7 via_cache
    set name [$via getName]
    if {![info exists via_cache($name)]} {
        set origin [$via getBBox]
        set via_cache($name) {}
        foreach shape [$via getBoxes] {
            if {[$shape getTechLayer] eq $m7} {
                lappend via_cache($name) [list [expr {[$shape xMin] - [$origin xMin]}] [expr {[$shape yMin] - [$origin yMin]}] \
                    [expr {[$shape xMax] - [$origin xMin]}] [expr {[$shape yMax] - [$origin yMin]}]]
            }
        }
    }
    set found {}
    foreach relative $via_cache($name) {
        lassign $relative x0 y0 x1 y1
        lappend found [list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
            [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]]
    }
    return $found
}

# Every M7 shape of the layout: pins, supply wires, signal wires and the vias that land on M7
proc layout_m7_shapes {} {
    global block m7
    set shapes {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $m7} {
                    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    lappend shapes {*}[via_m7_boxes $via $box]
                } elseif {[$box getTechLayer] eq $m7} {
                    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    lappend shapes {*}[via_m7_boxes $via $shape]
                } elseif {[$shape getTechLayer] eq $m7} {
                    lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
    }
    return $shapes
}

# Print the faults of one kind, and count them
proc report_faults {kind faults} {
    foreach fault [lrange $faults 0 9] {
        puts "abstract: $fault"
    }
    if {[llength $faults] > 10} {
        puts "abstract: and [expr {[llength $faults] - 10}] more"
    }
    if {[llength $faults]} {
        puts "abstract: FAIL $kind, [llength $faults] faults"
    } else {
        puts "abstract: pass $kind"
    }
    return [llength $faults]
}

# Read a written abstract back and hold it to the database's ports and to the reserved tracks
proc check_abstract {path} {
    global block top m7 reserved open_half first_track track_step dbu
    if {![file exists $path]} {
        utl::error FLW 61 "abstract: missing $path"
    }
    puts "abstract: checking $path"
    set libraries_before [llength [[ord::get_db] getLibs]]
    read_lef -library $path
    set libraries [[ord::get_db] getLibs]
    if {[llength $libraries] == $libraries_before} {
        utl::error FLW 62 "abstract: $path adds no library"
    }
    set master [[lindex $libraries end] findMaster $top]
    if {$master eq "NULL"} {
        utl::error FLW 63 "abstract: $path has no macro $top"
    }
    set to_um [expr {1.0 / $dbu}]
    set total 0

    # Find every port as a pin with a shape and the same direction
    set faults {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL"} {
            lappend faults "pin $name is missing"
            continue
        }
        set shapes 0
        foreach mpin [$mterm getMPins] {
            incr shapes [llength [$mpin getGeometry]]
        }
        if {!$shapes} {
            lappend faults "pin $name has no shape"
        }
        if {[$mterm getIoType] ne [$bterm getIoType]} {
            lappend faults "pin $name is [$mterm getIoType], the port [$bterm getIoType]"
        }
    }
    foreach mterm [$master getMTerms] {
        if {[$block findBTerm [$mterm getName]] eq "NULL"} {
            lappend faults "pin [$mterm getName] is no port of the design"
        }
    }
    incr total [report_faults "pins, [llength [$master getMTerms]] in the abstract" $faults]

    # Refuse an M7 obstruction over the open span of any reserved track
    set faults {}
    set obstructions {}
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne $m7} continue
        lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set low [expr {([$box xMin] - $open_half - $first_track) / $track_step}]
        set high [expr {([$box xMax] + $open_half - $first_track) / $track_step}]
        for {set index [expr {max($low, 0)}]} {$index <= $high && $index < [llength $reserved]} {incr index} {
            set track [lindex $reserved $index]
            if {$track - $open_half < [$box xMax] && $track + $open_half > [$box xMin]} {
                lappend faults [format "M7 obstruction %.3f to %.3f um covers the reserved track at %.3f um" \
                    [expr {[$box xMin] * $to_um}] [expr {[$box xMax] * $to_um}] [expr {$track * $to_um}]]
            }
        }
    }
    incr total [report_faults "[llength $reserved] reserved M7 tracks open, [llength $obstructions] M7 obstructions" $faults]

    # Find each M7 shape of the layout inside one obstruction rectangle
    set faults {}
    set obstructions [lsort -integer -index 0 $obstructions]
    set lefts [lmap box $obstructions {lindex $box 0}]
    set shapes [layout_m7_shapes]
    foreach shape $shapes {
        lassign $shape x0 y0 x1 y1
        set at [lsearch -integer -sorted -bisect $lefts $x0]
        set covered 0
        if {$at >= 0} {
            lassign [lindex $obstructions $at] left bottom right upper
            set covered [expr {$x1 <= $right && $y0 >= $bottom && $y1 <= $upper}]
        }
        if {!$covered} {
            lappend faults [format "M7 shape (%.3f %.3f) (%.3f %.3f) um lies outside the M7 obstruction" \
                [expr {$x0 * $to_um}] [expr {$y0 * $to_um}] [expr {$x1 * $to_um}] [expr {$y1 * $to_um}]]
        }
    }
    incr total [report_faults "[llength $shapes] M7 shapes of the layout covered" $faults]
    return $total
}

# Check a given abstract alone when asked
if {[info exists ::env(CHECK_LEF)]} {
    if {[check_abstract $::env(CHECK_LEF)]} {
        utl::error FLW 64 "abstract: $::env(CHECK_LEF) fails its check"
    }
    exit
}

# Write the abstract with every used layer obstructed whole
set tool_lef $out_dir/$top.tool.lef
write_abstract_lef -bloat_occupied_layers $tool_lef
puts "abstract: wrote $tool_lef"

# Replace its M7 obstruction by the strips
set stream [open $tool_lef]
set lines [split [string trimright [read $stream] \n] \n]
close $stream
set strip_lines {}
foreach strip $strips {
    lassign $strip left right
    lappend strip_lines [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {$left / double($dbu)}] \
        [expr {[$die yMin] / double($dbu)}] [expr {$right / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
}
set written {}
set in_obstruction 0
set skipping 0
set replaced 0
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    set first [lindex $words 0]
    if {$skipping && $first in {RECT POLYGON}} continue
    set skipping 0
    if {$first eq "OBS"} {
        set in_obstruction 1
    } elseif {$in_obstruction && [join $words] eq "LAYER M7 ;"} {
        lappend written $line {*}$strip_lines
        set skipping 1
        set replaced 1
        continue
    } elseif {$in_obstruction && $words eq "END"} {
        if {!$replaced} {
            lappend written "    LAYER M7 ;" {*}$strip_lines
            set replaced 1
        }
        set in_obstruction 0
    }
    lappend written $line
}
if {!$replaced} {
    utl::error FLW 65 "abstract: $tool_lef has no obstruction section"
}
set checked_lef $out_dir/$top.checked.lef
set stream [open $checked_lef w]
puts $stream [join $written \n]
close $stream
puts "abstract: M7 obstruction cut into [llength $strips] strips around [llength $reserved] reserved tracks"

# Check the result, and only then put it in place
if {[check_abstract $checked_lef]} {
    utl::error FLW 66 "abstract: $checked_lef fails its check"
}
file rename -force $checked_lef $out_dir/$top.lef
file delete $tool_lef
puts "abstract: wrote $out_dir/$top.lef"
