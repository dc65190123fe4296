# Qeshm-UBD timing ECO: held DEF for the detailed router
source [file dirname [info script]]/layout.tcl
source [file dirname [info script]]/eco_common.tcl

read_views
read_db $out_dir/12_eco_placed.odb
set block [ord::get_db_block]

# Read the nets that the ECO reroutes
set rerouted {}
set stream [open $out_dir/12_eco.changes]
while {[gets $stream line] >= 0} {
    if {[lindex $line 0] eq "rerouted"} {
        dict set rerouted [lindex $line 1] 1
    }
}
close $stream

# Mark the gcells near the touched nets' guides
# The router builds every window of the die in each pass, and a window's cost follows the shapes in it, so
# only nets within this margin are held. 5 um is more than a routing window, which bounds how far a later
# pass can take a wire off its guide. The written database is checked against every net in eco_cells.tcl.
set eco_hold_margin_um 5.0
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set step [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set columns [llength $grid_x]
set rows [llength $grid_y]
set margin [expr {int(ceil($eco_hold_margin_um * [$block getDbUnitsPerMicron] / $step))}]
array set marked {}
dict for {name flag} $rerouted {
    foreach guide [[$block findNet $name] getGuides] {
        set box [$guide getBox]
        for {set i [expr {max(0, [$box xMin] / $step - $margin)}]} {$i <= min($columns - 1, [$box xMax] / $step + $margin)} {incr i} {
            for {set j [expr {max(0, [$box yMin] / $step - $margin)}]} {$j <= min($rows - 1, [$box yMax] / $step + $margin)} {incr j} {
                set marked($i,$j) 1
            }
        }
    }
}

# Sum the marks, so that any box is tested in four look-ups
array set sums {}
for {set i -1} {$i < $columns} {incr i} {
    set sums($i,-1) 0
}
for {set j 0} {$j < $rows} {incr j} {
    set sums(-1,$j) 0
    for {set i 0} {$i < $columns} {incr i} {
        set sums($i,$j) [expr {[info exists marked($i,$j)] + $sums([expr {$i - 1}],$j) + $sums($i,[expr {$j - 1}]) - $sums([expr {$i - 1}],[expr {$j - 1}])}]
    }
}
proc box_marked {x1 y1 x2 y2} {
    global sums step columns rows
    set i1 [expr {max(0, min($x1, $x2) / $step) - 1}]
    set j1 [expr {max(0, min($y1, $y2) / $step) - 1}]
    set i2 [expr {min($columns - 1, max($x1, $x2) / $step)}]
    set j2 [expr {min($rows - 1, max($y1, $y2) / $step)}]
    return [expr {$sums($i2,$j2) - $sums($i1,$j2) - $sums($i2,$j1) + $sums($i1,$j1) > 0}]
}

# Hold the shapes of every other routed net near the touched ones as a special net, and drop the rest
# The detailed router rips up and reroutes every regular net in its first pass, whether guided or not,
# and special nets in an .odb session crash it, so the held design goes to the router as DEF. A net held
# without shapes stays special, so the router neither routes nor sees it. A net released after an earlier
# round goes to the router with its old wiring, which the router takes as a starting route.
set decoder [odb::new_dbWireDecoder]
set held 0
set dropped 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $rerouted [$net getName]]} continue
    $net clearGuides
    if {[$net getWire] eq "NULL"} continue
    hold_net $net $decoder box_marked
    set shapes 0
    foreach swire [$net getSWires] {
        incr shapes [llength [$swire getWires]]
    }
    if {$shapes} {
        incr held
    } else {
        incr dropped
    }
}
odb::delete_dbWireDecoder $decoder
puts "eco: $held routed nets held as special nets, $dropped out of reach, [dict size $rerouted] left to route"
puts [format "eco: %.1f%% of the gcells lie within %.1f um of a touched net's guide" \
    [expr {100.0 * $sums([expr {$columns - 1}],[expr {$rows - 1}]) / ($columns * $rows)}] $eco_hold_margin_um]

# Block one M2 track beside each macro's west and east edges
# R18's full route put a via 13 nm from grant macro g_bank[9]'s obstruction, and R19's routed ECO took
# the same track again 27 um further north. Nothing needs M2 there, since the macros' pins are on M4.
set m2 [[ord::get_db_tech] findLayer M2]
set strip [$m2 getPitch]
foreach inst [macro_instances] {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m2 [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]
    odb::dbObstruction_create $block $m2 [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]
}

# Write the touched nets' guides from the full global route, which saw every net
write_guides $out_dir/12_eco.guides
write_def $out_dir/12_eco_held.def
report_step_time hold
