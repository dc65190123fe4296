# Qeshm-UBD routed ECO with new cells: parasitics of the routed database
source [file dirname [info script]]/layout.tcl
source [file dirname [info script]]/extract.tcl
source [file dirname [info script]]/eco_common.tcl

set ::clock_tree_built 1
load_checkpoint 11_route
read_eco_constraints $eco_sdc

# Note every net's wiring before extraction, which drops the router's patches from the wires
write_wire_digests $out_dir/12_eco_before.wires
puts "eco: wire digests of 11_route written to $out_dir/12_eco_before.wires"

# Extract, write the SPEF for eco.tcl and time both corners on it
# This session writes no database, since its wires have lost their patches.
extract_and_read 12_eco_before
read_eco_constraints $eco_sdc
report_clock_slack 12_eco_before
report_hold_slack 12_eco_before
report_corner_slack 12_eco_before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/12_eco_before.drv.rpt
puts "eco: parasitics of 11_route written to $out_dir/12_eco_before.spef"
