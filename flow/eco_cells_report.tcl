# Qeshm-UBD routed ECO with new cells: report on the written database
source [file dirname [info script]]/layout.tcl
source [file dirname [info script]]/extract.tcl
source [file dirname [info script]]/eco_common.tcl

set ::clock_tree_built 1
load_checkpoint 12_eco
read_eco_constraints $eco_sdc

# Compare the written wiring with the routed database's, leaving out the nets that the ECO rerouted
set rerouted {}
set released {}
set stream [open $out_dir/12_eco.changes]
while {[gets $stream line] >= 0} {
    switch [lindex $line 0] {
        rerouted { dict set rerouted [lindex $line 1] 1 }
        released { dict set released [lindex $line 1] [lindex $line 2] }
    }
}
close $stream
write_wire_digests $out_dir/12_eco_written.wires
set rewired [count_changed_wires $out_dir/12_eco_before.wires $out_dir/12_eco_written.wires $rerouted]
foreach name [lrange $rewired 0 19] {
    puts "eco: untouched net $name has new wiring in 12_eco.odb"
}
puts "figure: 12_eco_written untouched_nets_rewired [llength $rewired]"

# Count the released nets, whose pins the round left alone, that have new wiring
set pins_changed [dict remove $rerouted {*}[dict keys $released]]
set rerouted_untouched [count_changed_wires $out_dir/12_eco_before.wires $out_dir/12_eco_written.wires $pins_changed]
set reasons {}
dict for {name reason} $released {
    dict incr reasons $reason
}
foreach reason [lsort [dict keys $reasons]] {
    puts "figure: 12_eco_written nets_released_by_$reason [dict get $reasons $reason]"
}
puts "figure: 12_eco_written untouched_nets_with_new_wiring [llength $rerouted_untouched]"

# Time both corners on the extracted wires
extract_and_read 12_eco
read_eco_constraints $eco_sdc
report_clock_slack 12_eco
report_hold_slack 12_eco
report_corner_slack 12_eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/12_eco.drv.rpt
check_slvt_share
report_figures 12_eco
