# Netlist of a placed or routed database
source flow/common.tcl

read_views
read_db $::env(NETLIST_DB)

# Leave out the tap cells, which have no logic pins
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_OUT)
puts "netlist: $::env(NETLIST_OUT) written from $::env(NETLIST_DB)"
