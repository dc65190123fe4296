# Qeshm-UBD routed ECO: check of the round's wiring in the full database
source [file dirname [info script]]/layout.tcl
source [file dirname [info script]]/eco_common.tcl

read_views
read_db $out_dir/12_eco_placed.odb
set block [ord::get_db_block]

# Read the nets that the round rerouted, and splice their new wiring
set rerouted {}
set stream [open $out_dir/12_eco.changes]
while {[gets $stream line] >= 0} {
    if {[lindex $line 0] eq "rerouted"} {
        dict set rerouted [lindex $line 1] 1
    }
}
close $stream
read_net_routes $out_dir/12_eco.routes
report_step_time splice

# Mark the tiles that the rerouted nets' guides reach
# The router's own checker, run here on the kit's rules with every net regular, sees the corner spacing
# that the routing session could not check against held nets. One check over the whole die took 37 GB,
# so the check runs tile by tile, with a margin that catches markers on the tiles' edges.
set dbu [$block getDbUnitsPerMicron]
set tile [expr {40 * $dbu}]
set margin [expr {1 * $dbu}]
set die [$block getDieArea]
array set tiles {}
dict for {name flag} $rerouted {
    foreach guide [[$block findNet $name] getGuides] {
        set box [$guide getBox]
        for {set i [expr {([$box xMin] - [$die xMin]) / $tile}]} {$i <= ([$box xMax] - [$die xMin]) / $tile} {incr i} {
            for {set j [expr {([$box yMin] - [$die yMin]) / $tile}]} {$j <= ([$box yMax] - [$die yMin]) / $tile} {incr j} {
                set tiles($i,$j) 1
            }
        }
    }
}

# Check each tile and keep the markers that lie between a rerouted net and another net
set markers {}
set index 0
foreach key [lsort [array names tiles]] {
    lassign [split $key ,] i j
    set x1 [expr {max([$die xMin], [$die xMin] + $i * $tile - $margin)}]
    set y1 [expr {max([$die yMin], [$die yMin] + $j * $tile - $margin)}]
    set x2 [expr {min([$die xMax], [$die xMin] + ($i + 1) * $tile + $margin)}]
    set y2 [expr {min([$die yMax], [$die yMin] + ($j + 1) * $tile + $margin)}]
    set report $out_dir/12_eco_check_tile.rpt
    drt::check_drc -box [list $x1 $y1 $x2 $y2] -output_file $report -marker_name eco_check[incr index]
    set stream [open $report]
    set text [read $stream]
    close $stream
    foreach entry [lrange [split [string map {"violation type: " \x01} $text] \x01] 1 end] {
        set kind [string trim [lindex [split $entry \n] 0]]
        if {![regexp {srcs: ([^\n]*)} $entry -> sources] || ![regexp {bbox = ([^\n]*)} $entry -> place]} {
            utl::error FLW 95 "eco: unreadable marker in $report: $entry"
        }
        set names {}
        foreach source [split [string trim $sources]] {
            if {[regexp {^net:(.*)$} $source -> name]} {
                lappend names $name
            }
        }
        if {[llength [lsort -unique $names]] < 2} continue
        set touched 0
        foreach name $names {
            incr touched [dict exists $rerouted $name]
        }
        if {!$touched} continue
        dict set markers [list $kind [lsort $names] $place] 1
    }
}
file delete -force $out_dir/12_eco_check_tile.rpt
puts "eco: [array size tiles] tiles of 40 um checked"
report_step_time check

# Add the other nets on those markers to the held nets that the next round releases
set stream [open $out_dir/12_eco.blocking]
set blocking [lsearch -all -inline -not [split [string trim [read $stream]] \n] ""]
close $stream
set kinds {}
foreach marker [dict keys $markers] {
    lassign $marker kind names place
    dict incr kinds $kind
    puts "eco: check marker $kind between [join $names { and }] at $place"
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [dict exists $rerouted $name] || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {$name ni $blocking} {
            lappend blocking $name
        }
    }
}
dict for {kind count} $kinds {
    puts "eco: $count check markers of kind $kind"
}
puts "figure: 12_eco check_markers [dict size $markers]"
set stream [open $out_dir/12_eco.blocking w]
foreach name $blocking {
    puts $stream $name
}
close $stream
puts "eco: [llength $blocking] held nets lie on router or check markers"
