# Reserved M7 tracks
source [file dirname [info script]]/common.tcl

open_layout m7_tracks
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [$tech findLayer M7]

# Lay out the reserved tracks as the floorplan does: every third M7 track from x = 0
set period [expr {round(3 * $m7_pitch * $dbu)}]
set first [expr {round($m7_offset * $dbu)}]
set half_width [expr {round($m7_reserve_width * $dbu / 2)}]
set track_count [expr {([$die xMax] - $first + $period - 1) / $period}]
puts "m7_tracks: [thousands $track_count] reserved tracks, [format %.3f [expr {$period / double($dbu)}]] um apart"

proc track_x {index} {
    global first period
    return [expr {$first + $index * $period}]
}
proc um {value} {
    global dbu
    return [format %.3f [expr {$value / double($dbu)}]]
}

# Reserved tracks that a shape from xlo to xhi overlaps
proc hit_tracks {xlo xhi} {
    global first period half_width track_count
    set hits {}
    set low [expr {max(0, ($xlo - $half_width - $first) / $period)}]
    set high [expr {min($track_count - 1, ($xhi + $half_width - $first) / $period)}]
    for {set index $low} {$index <= $high} {incr index} {
        set x [track_x $index]
        if {$xlo < $x + $half_width && $xhi > $x - $half_width} {
            lappend hits $index
        }
    }
    return $hits
}

# Collect the height that M7 obstructions cover on each track, across its whole width
array set covered {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} continue
    set low [expr {max(0, ([$box xMin] + $half_width - $first + $period - 1) / $period)}]
    set high [expr {min($track_count - 1, ([$box xMax] - $half_width - $first) / $period)}]
    for {set index $low} {$index <= $high} {incr index} {
        lappend covered($index) [list [$box yMin] [$box yMax]]
    }
}

# Check that each track is obstructed from the bottom of the die to the top
set problems {}
set open_tracks 0
for {set index 0} {$index < $track_count} {incr index} {
    set reach [$die yMin]
    if {[info exists covered($index)]} {
        foreach span [lsort -integer -index 0 $covered($index)] {
            lassign $span low high
            if {$low > $reach} break
            set reach [expr {max($reach, $high)}]
        }
    }
    if {$reach < [$die yMax]} {
        incr open_tracks
        lappend problems "track at x = [um [track_x $index]] um is obstructed only up to y = [um $reach] um"
    }
}
puts "m7_tracks: [thousands [expr {$track_count - $open_tracks}]] of [thousands $track_count] tracks obstructed over the die height"

# Record every block shape on M7 that overlaps a reserved track
set overlaps 0
proc check_shape {what layer xlo ylo xhi yhi} {
    global m7 problems overlaps
    if {$layer ne $m7} return
    set hits [hit_tracks $xlo $xhi]
    if {![llength $hits]} return
    incr overlaps
    lappend problems "$what at ([um $xlo], [um $ylo]) to ([um $xhi], [um $yhi]) um covers the reserved track at x = [um [track_x [lindex $hits 0]]] um"
}

# Check the M7 boxes of a via placed at x, y, keeping each via's M7 boxes once found
set via_boxes {}
proc check_via {what via x y} {
    global via_boxes m7
    if {![dict exists $via_boxes $via]} {
        set boxes {}
        foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $m7} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set via_boxes $via $boxes
    }
    foreach box [dict get $via_boxes $via] {
        lassign $box xlo ylo xhi yhi
        check_shape "$what via [$via getName]" $m7 [expr {$x + $xlo}] [expr {$y + $ylo}] [expr {$x + $xhi}] [expr {$y + $yhi}]
    }
}

# Check the segments, vias and patches of a routed net by decoding its wire
proc check_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} return
    set what "[string tolower [$net getSigType]] net [$net getName]"
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set layer NULL
    set last {}
    set width 0
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        switch -- $opcode \
            $odb::dbWireDecoder_PATH - \
            $odb::dbWireDecoder_JUNCTION - \
            $odb::dbWireDecoder_SHORT - \
            $odb::dbWireDecoder_VWIRE {
                set layer [$decoder getLayer]
                set width [$layer getWidth]
                set last {}
            } \
            $odb::dbWireDecoder_RULE {
                set width [[$decoder getRule] getWidth]
            } \
            $odb::dbWireDecoder_POINT - \
            $odb::dbWireDecoder_POINT_EXT {
                lassign [$decoder getPoint] x y
                if {[llength $last]} {
                    lassign $last last_x last_y
                    set half [expr {$width / 2}]
                    check_shape "$what wire" $layer [expr {min($x, $last_x) - $half}] [expr {min($y, $last_y) - $half}] \
                        [expr {max($x, $last_x) + $half}] [expr {max($y, $last_y) + $half}]
                }
                set last [list $x $y]
            } \
            $odb::dbWireDecoder_TECH_VIA - \
            $odb::dbWireDecoder_VIA {
                set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                lassign [$decoder getPoint] x y
                check_via $what $via $x $y
                set layer [expr {$layer eq [$via getTopLayer] ? [$via getBottomLayer] : [$via getTopLayer]}]
                set width [$layer getWidth]
                set last [list $x $y]
            } \
            $odb::dbWireDecoder_RECT {
                # The decoder's patch offsets cannot be read from Tcl, so check a square of twice the wire's
                # width around the point that the patch is drawn from.
                lassign $last x y
                check_shape "$what patch" $layer [expr {$x - $width}] [expr {$y - $width}] [expr {$x + $width}] [expr {$y + $width}]
            }
    }
    odb::delete_dbWireDecoder $decoder
}

# Walk every net: routed wires, and special wires such as straps and via stacks
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
        check_wire $net
    }
    set what "[string tolower [$net getSigType]] net [$net getName]"
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                lassign [$box getViaXY] x y
                check_via "$what special" $via $x $y
            } else {
                check_shape "$what special wire" [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}
puts "m7_tracks: [thousands $routed] routed nets and every special wire walked"

# Check the block pins
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            check_shape "pin [$bterm getName]" [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
}

set summary "[thousands [expr {$track_count - $open_tracks}]] of [thousands $track_count] reserved tracks obstructed over the die,\
[thousands $overlaps] block shapes on them, [thousands $routed] routed nets"
finish m7_tracks [expr {[llength $problems] == 0}] $summary [lrange $problems 0 19]
