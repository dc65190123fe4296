# Qeshm-UBD detailed routing
source [file dirname [info script]]/layout.tcl

set ::clock_tree_built 1
load_checkpoint 10_global_route
set_routing_layers -signal $signal_layers -clock $clock_layers

# Check that the macro pins lie on the M4 tracks, which the floorplan sees to
# A pin half a track off left the router no path into it (DRT-0255), so a database from before that
# floorplan rule has its macros moved here, with their supply vias.
snap_macros_to_tracks
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Route
detailed_route -output_drc $out_dir/11_route.drc.rpt -output_maze $out_dir/11_route.maze.log \
    -droute_end_iter $route_iterations -verbose 1
set violations [detailed_route_num_drvs]
puts "figure: 11_route router_violations $violations"

# Check antennas, which the kit's technology LEF gives no rules for
check_antennas -report_file $out_dir/11_route.antenna.rpt

estimate_parasitics -global_routing
report_clock_slack 11_route
report_hold_slack 11_route
write_checkpoint 11_route
