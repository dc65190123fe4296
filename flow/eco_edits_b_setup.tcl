# Qeshm-UBD routed ECO: revision B's setup round

# Repair setup with a margin on the routed parasitics, then hold
# The first round repairs setup on placement estimates of its new nets, and its routing moves the wires of
# nets beside them, clock leaf nets among them. This round starts from the first round's routed database and
# its extracted parasitics, so only the nets that it changes are estimated; it changes data cells only.
set eco_b_setup_margin_ps 3
repair_timing -setup -setup_margin $eco_b_setup_margin_ps -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin $eco_hold_margin_ps -skip_buffer_removal -skip_gate_cloning
if {$eco_scan_hold_margin_ps ne ""} {
    read_eco_constraints constraints/qeshm_ubd_flow.sdc
    repair_timing -hold -hold_margin $eco_scan_hold_margin_ps -skip_buffer_removal -skip_gate_cloning
    read_eco_constraints $eco_sdc
}
report_corner_slack 12_eco_edits
