# Qeshm-UBD timing ECO: held DEF for the detailed router
source [file dirname [info script]]/layout.tcl
source [file dirname [info script]]/eco_common.tcl

read_views
read_db $out_dir/12_eco_placed.odb
set block [ord::get_db_block]

# Read the nets that the ECO reroutes
set rerouted {}
set stream [open $out_dir/12_eco.changes]
while {[gets $stream line] >= 0} {
    if {[lindex $line 0] eq "rerouted"} {
        dict set rerouted [lindex $line 1] 1
    }
}
close $stream

# Hold every other routed net as a special net with its own shapes
# The detailed router rips up and reroutes every regular net in its first pass, whether guided or not,
# and special nets in an .odb session crash it, so the held design goes to the router as DEF.
set decoder [odb::dbWireDecoder]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $rerouted [$net getName]]} continue
    $net clearGuides
    if {[$net getWire] eq "NULL"} continue
    hold_net $net $decoder
    incr held
}
odb::delete_dbWireDecoder $decoder
puts "eco: $held routed nets held as special nets, [dict size $rerouted] left to route"
write_def $out_dir/12_eco_held.def
report_step_time hold
