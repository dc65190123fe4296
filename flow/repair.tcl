# Qeshm-UBD placement repair
source [file dirname [info script]]/common.tcl

load_checkpoint 5_place_global
set_repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Give each output its own buffer at the pin, since repair_design leaves the long wire to an output port
# at its full slew (132 egress and configuration outputs over 150 ps)
buffer_ports -outputs -buffer_cell BUFx4f_ASAP7_75t_L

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
