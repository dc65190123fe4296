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
[[$block findBTerm "scan_in\[0\]"] getNet] setDoNotTouch 0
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

# Take the buffer off one ingress input
set port_net [[$block findBTerm "cw_tdata\[30\]"] getNet]
$port_net setDoNotTouch 0
set buffer [[lindex [$port_net getITerms] 0] getInst]
foreach term [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$term getInst] ne $buffer} {
        $term disconnect
        $term connect $port_net
    }
}
odb::dbInst_destroy $buffer
