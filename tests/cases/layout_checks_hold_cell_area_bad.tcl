# Hold buffers beyond their area share for the hold cell area check
set block [ord::get_db_block]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]

# Sum the logic cell area
set area 0
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {[$cell isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} continue
    set area [expr {$area + [$cell getWidth] * double([$cell getHeight])}]
}

# Add hold buffers named as repair_timing names them, worth a fifth of that area
set needed [expr {int(ceil(0.2 * $area / ([$master getWidth] * double([$master getHeight]))))}]
set added 0
for {set index 900000} {$added < $needed} {incr index} {
    if {[$block findInst hold$index] ne "NULL"} continue
    odb::dbInst_create $block $master hold$index
    incr added
}
puts "hold_cell_area case: $added hold buffers added"
