# Crowded core for the utilization check
set block [ord::get_db_block]
set master [[ord::get_db] findMaster fakeram7_64x256]

# Sum the cell, tap and macro area
set area 0
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$cell getName]]} continue
    set area [expr {$area + [$cell getWidth] * double([$cell getHeight])}]
}
set core [$block getCoreArea]

# Add leftover macros until the core is 3 points beyond its target
set goal [expr {($target_utilization + 0.03) * [$core dx] * double([$core dy])}]
set added 0
while {$area < $goal} {
    odb::dbInst_create $block $master layout_case_macro_$added
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    incr added
}
puts "utilization case: $added extra macros added"
