# Qeshm-UBD detailed routing
source [file dirname [info script]]/layout.tcl

set ::clock_tree_built 1
load_checkpoint 10_global_route
set_routing_layers -signal $signal_layers -clock $clock_layers

# Move each macro by half a track so that its pins lie on the M4 tracks
# The floorplan puts the macros on the row grid, which leaves every fakeram pin exactly between two M4
# tracks, and the router then found no path into some of them (DRT-0255). The move is 24 nm, inside the
# keep-out, and the macros' supply vias move with them.
proc snap_macros_to_tracks {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    set m4 [$tech findLayer M4]
    set grid [$block findTrackGrid $m4]
    set pitch [lindex [$grid getGridPatternY 0] 2]
    set offset [lindex [$grid getGridPatternY 0] 0]
    set core [$block getCoreArea]
    set moved 0
    set vias 0
    foreach inst [macro_instances] {
        set pin ""
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} { set pin $iterm; break }
        }
        set box [$pin getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set off [expr {($centre - $offset) % $pitch}]
        if {$off == 0} continue
        set dy [expr {$off <= $pitch / 2 ? -$off : $pitch - $off}]
        set ibox [$inst getBBox]
        if {[$ibox yMin] + $dy < [$core yMin]} { incr dy $pitch }
        if {[$ibox yMax] + $dy > [$core yMax]} { incr dy -$pitch }
        set x0 [$ibox xMin]; set y0 [$ibox yMin]; set x1 [$ibox xMax]; set y1 [$ibox yMax]
        foreach net {VDD VSS} {
            foreach swire [[$block findNet $net] getSWires] {
                foreach wire [$swire getWires] {
                    if {![$wire isVia]} continue
                    set via [$wire getTechVia]
                    if {$via eq "NULL"} { set via [$wire getBlockVia] }
                    if {[[$via getBottomLayer] getName] ne "M4"} continue
                    lassign [$wire getViaXY] vx vy
                    if {$vx < $x0 || $vx > $x1 || $vy < $y0 || $vy > $y1} continue
                    odb::dbSBox_create $swire $via $vx [expr {$vy + $dy}] [$wire getWireShapeType]
                    odb::dbSBox_destroy $wire
                    incr vias
                }
            }
        }
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] lx ly
        $inst setLocation $lx [expr {$ly + $dy}]
        $inst setPlacementStatus FIRM
        incr moved
    }
    puts "macros: $moved moved onto the M4 tracks (pitch $pitch, offset $offset), $vias supply vias moved with them"
}
snap_macros_to_tracks
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Route
detailed_route -output_drc $out_dir/11_route.drc.rpt -output_maze $out_dir/11_route.maze.log \
    -droute_end_iter $route_iterations -verbose 1
set violations [detailed_route_num_drvs]
puts "figure: 11_route router_violations $violations"

# Check antennas, which the kit's technology LEF gives no rules for
check_antennas -report_file $out_dir/11_route.antenna.rpt

estimate_parasitics -global_routing
report_clock_slack 11_route
report_hold_slack 11_route
write_checkpoint 11_route
