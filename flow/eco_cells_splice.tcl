# Qeshm-UBD routed ECO with new cells: splice of the new wiring
source [file dirname [info script]]/layout.tcl
source [file dirname [info script]]/eco_common.tcl

read_views
read_db $out_dir/12_eco_placed.odb
set block [ord::get_db_block]

# Read the nets that the ECO rerouted
set touched {}
set stream [open $out_dir/12_eco.changes]
while {[gets $stream line] >= 0} {
    if {[lindex $line 0] eq "rerouted"} {
        dict set touched [lindex $line 1] 1
    }
}
close $stream

# Splice the router's wiring of those nets
set spliced [read_net_routes $out_dir/12_eco.routes]
puts "eco: wiring of $spliced nets spliced into the routed database"

# Write the database before any extraction, which drops the router's patches
write_checkpoint 12_eco

# Compare every other net's wiring with the routed database's
write_wire_digests $out_dir/12_eco.wires
set rewired [count_changed_wires $out_dir/12_eco_before.wires $out_dir/12_eco.wires $touched]
foreach name [lrange $rewired 0 19] {
    puts "eco: untouched net $name has new wiring"
}
set unrouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}

# Print the routing figures
puts "figure: 12_eco touched_nets_unrouted $unrouted"
puts "figure: 12_eco untouched_nets_rewired [llength $rewired]"
report_figures 12_eco
report_step_time splice
if {[llength $rewired]} {
    utl::error FLW 92 "eco: [llength $rewired] nets that the ECO did not touch have new wiring"
}
