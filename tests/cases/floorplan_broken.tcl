# Broken floorplan for the floorplan check
set block [ord::get_db_block]

# Turn one grant macro upside down
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        break
    }
}

# Free one reserved M7 track
odb::dbObstruction_destroy [lindex [$block getObstructions] 10]

# Cut chain 0 after its scan input
foreach term [[[$block findBTerm "scan_in\[0\]"] getNet] getITerms] {
    $term disconnect
}

# Move one leftover macro west of the context macros
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        $inst setPlacementStatus PLACED
        $inst setLocation [[$block getCoreArea] xMin] [lindex [$inst getLocation] 1]
        break
    }
}
