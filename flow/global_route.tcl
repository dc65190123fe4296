# Qeshm-UBD global routing
source [file dirname [info script]]/layout.tcl

set ::clock_tree_built 1
load_checkpoint 9_cts_repair
set_repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
pin_access

# Route, then repair on the routed estimates
utl::teeStringBegin
global_route -congestion_iterations 50 -verbose -congestion_report_file $out_dir/10_global_route.congestion.rpt
set route_log [utl::teeStringEnd]
set overflow unknown
regexp -line {^Total\s.*/\s*(\d+)\s*$} $route_log -> overflow
puts "figure: 10_global_route overflow $overflow"
if {$overflow ne "0"} {
    utl::error FLW 60 "routing: global route overflow $overflow"
}
estimate_parasitics -global_routing
read_constraints
report_clock_slack 10_global_route_before_repair

# Repair slew, setup and hold on the routed estimates, and route the changes
global_route -start_incremental
repair_design -slew_margin $slew_margin_pct
# Buffer removal is left out: R15's repair stopped the incremental router in its first move, which
# removes buffers (GRT-0228, an edge usage of 65535)
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_pct
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/10_global_route.repair.congestion.rpt
connect_supplies
check_placement -verbose
check_slvt_share

estimate_parasitics -global_routing
report_clock_slack 10_global_route
report_hold_slack 10_global_route
report_figures 10_global_route
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/10_global_route.drv.rpt
write_checkpoint 10_global_route
