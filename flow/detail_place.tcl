# Qeshm-UBD detailed placement
source [file dirname [info script]]/common.tcl

load_checkpoint 6_repair
set_routing_layers -signal $signal_layers -clock $clock_layers

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Check the grid now that every cell sits on a row
connect_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}

estimate_parasitics -placement
report_clock_slack 7_place
report_figures 7_place
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/7_place.drv.rpt

# Estimate routing congestion
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $out_dir/7_place.congestion.rpt
set route_log [utl::teeStringEnd]
set overflow unknown
regexp -line {^Total\s.*/\s*(\d+)\s*$} $route_log -> overflow
puts "figure: 7_place overflow $overflow"

write_checkpoint 7_place
write_def $out_dir/7_place.def
