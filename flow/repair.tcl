# Qeshm-UBD placement repair
source [file dirname [info script]]/common.tcl

load_checkpoint 5_place_global
set_repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design

# Repair setup at the slow corner
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100

# Repair slew again where buffer removal merged the loads of a fan-out tree's leaves
repair_design

# Join the new cells to the supplies and hold the Vt mix
connect_supplies
check_slvt_share

estimate_parasitics -placement
report_clock_slack 6_repair
report_figures 6_repair
write_checkpoint 6_repair
