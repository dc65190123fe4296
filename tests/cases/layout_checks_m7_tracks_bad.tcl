# Broken M7 reservation for the M7 track check
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]

# Find reserved track n as the floorplan lays it out
proc reserved_track {index} {
    global m7_offset m7_pitch
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {round(($m7_offset + 3 * $index * $m7_pitch) * $dbu)}]
}

# Cut the obstruction of reserved track 200 at half the die height
set x [reserved_track 200]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && [$box xMin] < $x && $x < [$box xMax]} {
        lassign [list [$box xMin] [$box yMin] [$box xMax]] low bottom high
        odb::dbObstruction_destroy $obstruction
        odb::dbObstruction_create $block $m7 $low $bottom $high $middle
        break
    }
}

# Route a net along reserved track 100 on M7, and drop a via from M6 onto reserved track 300
set net [odb::dbNet_create $block layout_case_m7]
set wire [odb::dbWire_create $net]
set encoder [odb::new_dbWireEncoder]
$encoder begin $wire
$encoder newPath $m7 ROUTED
$encoder addPoint [reserved_track 100] [expr {$middle - 5000}]
$encoder addPoint [reserved_track 100] [expr {$middle + 5000}]
$encoder newPath $m6 ROUTED
$encoder addPoint [expr {[reserved_track 300] - 2000}] $middle
$encoder addPoint [reserved_track 300] $middle
$encoder addTechVia [$tech findVia VIA67]
$encoder end
odb::delete_dbWireEncoder $encoder

# Give a port a second pin on reserved track 400
set bterm [$block findBTerm scan_en]
set pin [odb::dbBPin_create $bterm]
set x [reserved_track 400]
odb::dbBox_create $pin $m7 [expr {$x - 16}] [$die yMin] [expr {$x + 16}] [expr {[$die yMin] + 200}]
$pin setPlacementStatus PLACED
puts "m7_tracks case: one obstruction cut, a wire, a via and a pin put on reserved tracks"
