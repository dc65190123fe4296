# Frozen macros and supply wiring
source [file dirname [info script]]/common.tcl

set check frozen_layout
set reference [expr {[info exists ::env(FROZEN_REFERENCE_DB)] ? $::env(FROZEN_REFERENCE_DB) : ""}]
if {$reference eq "" || ![file exists $reference]} {
    abandon $check "no reference database at '$reference'"
}
set shown_max 50

# Describe every macro by its master, location and orientation
proc macro_records {block} {
    set records {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        dict set records [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $records
}

# Describe every shape of the supply nets' special wiring: a wire by its layer, shape type and rectangle,
# a via by its name and origin. Each via's own boxes are kept once, so that a via redefined under the same
# name is caught too.
proc supply_records {block} {
    set shapes {}
    set via_boxes {}
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        set name [$net getName]
        set wires 0
        set vias 0
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    set via_name [$via getName]
                    if {![dict exists $via_boxes $via_name]} {
                        set boxes {}
                        foreach cut [$via getBoxes] {
                            lappend boxes [list [[$cut getTechLayer] getName] [$cut xMin] [$cut yMin] [$cut xMax] [$cut yMax]]
                        }
                        dict set via_boxes $via_name [lsort $boxes]
                    }
                    dict incr shapes [list $name via $via_name {*}[$box getViaXY]]
                    incr vias
                } else {
                    dict incr shapes [list $name [[$box getTechLayer] getName] [$box getWireShapeType] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    incr wires
                }
            }
        }
        dict set nets $name [list [$net getSigType] $wires $vias]
    }
    return [list $nets $shapes $via_boxes]
}

proc um {value} {
    return [format %.3f [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}

# Write a shape as it is reported
proc shape_text {key} {
    if {[lindex $key 1] eq "via"} {
        lassign $key net - via x y
        return "$net via $via at ([um $x], [um $y])"
    }
    lassign $key net layer type xlo ylo xhi yhi
    return "$net [string tolower $type] on $layer ([um $xlo], [um $ylo]) to ([um $xhi], [um $yhi])"
}

proc net_text {record} {
    lassign $record type wires vias
    return "[string tolower $type], [thousands $wires] wires and [thousands $vias] vias"
}

# Read the reference into a database of its own and release it once described, to keep one layout in memory
puts "$check: reading the reference $reference"
set reference_db [odb::dbDatabase_create]
odb::read_db $reference_db $reference
set reference_chip [$reference_db getChip]
if {$reference_chip eq "NULL" || [$reference_chip getBlock] eq "NULL"} {
    abandon $check "no block in the reference $reference"
}
set reference_block [$reference_chip getBlock]
set reference_dbu [$reference_block getDbUnitsPerMicron]
set reference_macros [macro_records $reference_block]
lassign [supply_records $reference_block] reference_nets reference_shapes reference_vias
odb::dbDatabase_destroy $reference_db
puts "$check: reference has [dict size $reference_macros] macros and [dict size $reference_nets] supply nets"
if {![dict size $reference_macros] || ![dict size $reference_shapes]} {
    abandon $check "the reference $reference holds no macros or no supply wiring"
}

open_layout $check
set block [ord::get_db_block]
if {[$block getDbUnitsPerMicron] != $reference_dbu} {
    abandon $check "the layout has [$block getDbUnitsPerMicron] database units a micron, the reference $reference_dbu"
}
set macros [macro_records $block]
lassign [supply_records $block] nets shapes vias

# Compare the macros by name
set differences {}
set macros_kept 0
dict for {name record} $reference_macros {
    if {[dict exists $macros $name] && [dict get $macros $name] eq $record} {
        incr macros_kept
        continue
    }
    if {![dict exists $macros $name]} {
        lappend differences "macro $name ([lindex $record 0]) is missing"
        continue
    }
    lassign $record master x y orient
    lassign [dict get $macros $name] new_master new_x new_y new_orient
    if {$new_master ne $master} {
        lappend differences "macro $name is $new_master, frozen as $master"
    }
    if {$new_x != $x || $new_y != $y} {
        lappend differences "macro $name is at ([um $new_x], [um $new_y]), frozen at ([um $x], [um $y])"
    }
    if {$new_orient ne $orient} {
        lappend differences "macro $name is $new_orient, frozen as $orient"
    }
}
dict for {name record} $macros {
    if {![dict exists $reference_macros $name]} {
        lappend differences "macro $name ([lindex $record 0]) is not in the reference"
    }
}

# Compare the supply nets, then every shape, counting repeated shapes
dict for {name record} $reference_nets {
    if {![dict exists $nets $name]} {
        lappend differences "supply net $name is missing"
    } elseif {[lindex [dict get $nets $name] 0] ne [lindex $record 0]} {
        lappend differences "supply net $name is [string tolower [lindex [dict get $nets $name] 0]], frozen as [string tolower [lindex $record 0]]"
    }
}
dict for {name record} $nets {
    if {![dict exists $reference_nets $name]} {
        lappend differences "supply net $name is not in the reference"
    }
}
set shapes_total 0
set shapes_kept 0
dict for {key count} $reference_shapes {
    set new_count [expr {[dict exists $shapes $key] ? [dict get $shapes $key] : 0}]
    incr shapes_total $count
    incr shapes_kept [expr {min($count, $new_count)}]
    if {$new_count < $count} {
        set times [expr {$count - $new_count > 1 ? " ([expr {$count - $new_count}] times)" : ""}]
        lappend differences "missing: [shape_text $key]$times"
    }
}
dict for {key count} $shapes {
    set old_count [expr {[dict exists $reference_shapes $key] ? [dict get $reference_shapes $key] : 0}]
    if {$count > $old_count} {
        set times [expr {$count - $old_count > 1 ? " ([expr {$count - $old_count}] times)" : ""}]
        lappend differences "added: [shape_text $key]$times"
    }
}

# Compare the definitions of the vias that both use
dict for {name boxes} $vias {
    if {[dict exists $reference_vias $name] && [dict get $reference_vias $name] ne $boxes} {
        lappend differences "via $name has other boxes than in the reference: $boxes against [dict get $reference_vias $name]"
    }
}

# Report the counts compared, and every difference in a file beside the result
set compared {}
dict for {name record} $reference_nets {
    set new_text [expr {[dict exists $nets $name] ? [net_text [dict get $nets $name]] : "missing"}]
    lappend compared "$name: reference [net_text $record], layout $new_text"
}
set differences_file [file rootname $::env(CHECK_RESULT)].differences.txt
set stream [open $differences_file w]
foreach difference $differences {
    puts $stream $difference
}
close $stream
set details [list "reference: $reference" {*}$compared]
lappend details {*}[lrange $differences 0 [expr {$shown_max - 1}]]
if {[llength $differences] > $shown_max} {
    lappend details "[thousands [expr {[llength $differences] - $shown_max}]] more differences in $differences_file"
}
set summary [format "%s of %s macros and %s of %s supply shapes as in the reference, %s difference%s" \
    [thousands $macros_kept] [thousands [dict size $reference_macros]] [thousands $shapes_kept] [thousands $shapes_total] \
    [thousands [llength $differences]] [expr {[llength $differences] == 1 ? "" : "s"}]]
finish $check [expr {[llength $differences] == 0}] $summary $details
