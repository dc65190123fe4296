# Qeshm-UBD revision B: revision A's final database without fill
source [file dirname [info script]]/layout.tcl

read_views
read_db $::env(B_FROM)
set block [ord::get_db_block]

# List revision A's placed standard cells, which the change count of revision B is taken against
set stream [open $out_dir/a_cells.txt w]
set count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $macro_masters || [regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
    puts $stream [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
    incr count
}
close $stream
puts "b: $count placed standard cells in $::env(B_FROM)"

# Remove the fill, which the ECO's placement would otherwise have to move
remove_fillers
puts "b: [llength [$block getInsts]] instances left without fill"
write_checkpoint 11_route
