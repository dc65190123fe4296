# Qeshm-UBD global placement and scan stitching
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan_chains.tcl
source [file dirname [info script]]/fanout_tree.tcl

load_checkpoint 4_pdn
set_repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the cells with the ports where the floorplan put them
global_placement -skip_io -density $place_density

# Move the ports along their edges towards the cells
place_ports

# Stitch the chains by location
set chains [stitch_scan_chains $scan_core_chains $scan_sched_chains]
foreach chain $chains {
    lassign $chain index clock length
    puts "scan: chain $index on $clock, $length flops"
}

# Buffer every port at its pin
buffer_ports_at_pins $port_buffer_cell

# Buffer the scan enable and every other net of 128 loads or more as trees by location, leaves of 40 loads
set scan_enable [port_load_net scan_en]
set tree_nets [list $scan_enable {*}[lsearch -all -inline -not -exact [lmap net [high_fanout_nets 128] {$net getName}] $scan_enable]]
build_fanout_trees $tree_nets 40 8 BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L all

# Place again with the ports, chains and trees
global_placement -density $place_density -timing_driven -routability_driven

# Pull the port buffers back onto their pins
place_port_buffers

# Rebuild the trees where their loads ended up. Only the scan enable's leaves stay held, because
# repair_timing swaps and clones gates on held nets and then stops (ODB-0372), and a leaf of 40 loads
# is too short to be chained.
remove_fanout_trees $tree_nets
build_fanout_trees $scan_enable 40 8 BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L leaves
build_fanout_trees [lrange $tree_nets 1 end] 40 8 BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L none

# Stop on any endpoint that the constraints leave out, an illegal macro or a loose supply pin
estimate_parasitics -placement
check_constraints
check_macros
connect_supplies
check_supplies
report_clock_slack 5_place_global

write_checkpoint 5_place_global
