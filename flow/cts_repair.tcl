# Qeshm-UBD repair after the clock trees
source [file dirname [info script]]/layout.tcl

set ::clock_tree_built 1
load_checkpoint 8_cts
set_repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement

# Read the SDC again, so that the input and output delays count from the mean clock arrival on these
# parasitics; the arrival taken without them kept R16's input paths 8 ps off
read_constraints

# Repair data slew to revision B's limit, so that its ECO starts clean
repair_design -slew_margin $slew_margin_pct

# Repair setup, then hold to revision B's uncertainty and a margin for extraction, keeping setup
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_pct

# Legalize the new cells
detailed_placement
check_placement -verbose
connect_supplies
check_slvt_share

estimate_parasitics -placement
report_clock_slack 9_cts_repair
report_hold_slack 9_cts_repair
report_figures 9_cts_repair
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/9_cts_repair.drv.rpt
write_checkpoint 9_cts_repair
