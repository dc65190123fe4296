# Qeshm-UBD timing ECO: routing of the touched nets
source [file dirname [info script]]/layout.tcl
source [file dirname [info script]]/eco_common.tcl

read_views
read_def $out_dir/12_eco_held.def
set block [ord::get_db_block]

# Route the regular nets, which are the touched ones
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route
report_step_time global_route
detailed_route -output_drc $out_dir/12_eco.drc.rpt -droute_end_iter $route_iterations -verbose 1
puts "figure: 12_eco router_violations [detailed_route_num_drvs]"
report_step_time detailed_route

# Write the new wiring for eco.tcl to splice into the routed database
set names {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        lappend names [$net getName]
    }
}
write_net_routes $out_dir/12_eco.routes $names
puts "eco: wiring of [llength $names] nets written to $out_dir/12_eco.routes"
