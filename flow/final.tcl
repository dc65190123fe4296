# Qeshm-UBD final database
source [file dirname [info script]]/layout.tcl
source [file dirname [info script]]/extract.tcl

set ::clock_tree_built 1
load_checkpoint 12_eco

# Fill the rows
# Only fillers go in after routing, since decap cells can break spacing to the wires.
filler_placement $filler_cells
check_placement -verbose
connect_supplies
check_supplies

# Write the database, DEF and netlist before extraction, which drops the router's patches
write_checkpoint final
write_def $out_dir/final.def
write_verilog $out_dir/final.v -remove_cells [get_lib_cells {*/FILLER* */TAPCELL*}]

# Time on extracted parasitics
extract_and_read final
report_clock_slack final
report_hold_slack final
report_figures final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/final.drv.rpt
