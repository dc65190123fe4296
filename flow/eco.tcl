# Qeshm-UBD timing ECO on the routed database
source [file dirname [info script]]/layout.tcl
source [file dirname [info script]]/extract.tcl

set ::clock_tree_built 1
read_views
read_db $::env(ECO_FROM)
read_constraints
set_parasitics_layers
set block [ord::get_db_block]

# Apply the swaps that eco_plan.tcl chose, each to a cell of the same footprint
set stream [open $out_dir/12_eco.swaps]
set swapped 0
while {[gets $stream line] >= 0} {
    lassign $line name old_name new_name
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old_name} {
        utl::error FLW 81 "eco: $name is not a $old_name in the routed database"
    }
    set new_master [[ord::get_db] findMaster $new_name]
    set old_master [$inst getMaster]
    if {[$old_master getWidth] != [$new_master getWidth] || [$old_master getHeight] != [$new_master getHeight]} {
        utl::error FLW 82 "eco: $new_name does not fit the footprint of $old_name"
    }
    $inst swapMaster $new_master
    incr swapped
}
close $stream
puts "eco: $swapped cells swapped in place, no cell added or moved"
check_slvt_share

# Write the database before extraction, which drops the router's patches
write_checkpoint 12_eco

# Time the result on the same wires
extract_and_read 12_eco
report_clock_slack 12_eco
report_hold_slack 12_eco
report_figures 12_eco
