# Qeshm-UBD revision B: change count against revision A
source [file dirname [info script]]/layout.tcl

read_views
read_db $out_dir/final.odb
set block [ord::get_db_block]

# Read revision A's placed standard cells
set cells_a {}
set stream [open [expr {[info exists ::env(B_CELLS)] ? $::env(B_CELLS) : "$out_dir/a_cells.txt"}]]
while {[gets $stream line] >= 0} {
    dict set cells_a [lindex $line 0] [lrange $line 1 end]
}
close $stream

# Sort revision B's standard cells into added, resized and moved
set added 0
set resized 0
set moved 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $macro_masters || [regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
    set name [$inst getName]
    if {![dict exists $cells_a $name]} {
        incr added
        continue
    }
    dict set kept $name 1
    lassign [dict get $cells_a $name] master_a x y orient
    incr resized [expr {$master ne $master_a}]
    incr moved [expr {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]}]
}
set removed [expr {[dict size $cells_a] - [dict size $kept]}]

# Print the count against the allowance of 5% of revision A's cells
# A cell that is both resized and moved counts twice, and a removed cell counts as well.
set changed [expr {$added + $resized + $moved + $removed}]
set allowance [expr {[dict size $cells_a] / 20}]
puts "figure: b cells_a [dict size $cells_a]"
puts "figure: b cells_added $added"
puts "figure: b cells_resized $resized"
puts "figure: b cells_moved $moved"
puts "figure: b cells_removed $removed"
puts [format "figure: b cells_changed %d of %d allowed (%.2f%% of revision A's cells)" $changed $allowance \
    [expr {100.0 * $changed / [dict size $cells_a]}]]
if {$changed > $allowance} {
    utl::error FLW 93 "b: $changed changed cells exceed the allowance of $allowance"
}
