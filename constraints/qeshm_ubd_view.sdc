# Qeshm-UBD timing view constraints

# Functional mode, without the port drivers
# write_timing_model counts a port's driving cell into every arc from that port, the clock ports included, so
# the chip would count its own driver twice. The command is set aside while the functional constraints are
# read, and is put back afterwards, so nothing else in them changes.
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {}
source constraints/qeshm_ubd_func.sdc
rename set_driving_cell {}
rename view_set_driving_cell set_driving_cell
