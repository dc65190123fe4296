# Qeshm-UBD global placement and scan stitching
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan_chains.tcl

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

# Place again with the ports and chains
global_placement -density $place_density -timing_driven -routability_driven

# Stop on any endpoint that the constraints leave out, an illegal macro or a loose supply pin
estimate_parasitics -placement
check_constraints
check_macros
connect_supplies
check_supplies
report_clock_slack 5_place_global

write_checkpoint 5_place_global
