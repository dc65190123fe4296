# Qeshm-UBD routed ECO: revision B's setup round

# Repair setup with a margin on the routed parasitics, then hold
# The first round repairs setup on placement estimates of its new nets, and its routing moves the wires of
# nets beside them. On R26 that routing took a path from burst_tready, +5.2 ps in revision A, to -1.2 ps at
# sign-off. This round starts from the first round's routed database, so only the nets that it changes are
# estimated, and a swap of like pins on the path's OA211x2 gave it back +18 ps.
set eco_b_setup_margin_ps 3
repair_timing -setup -setup_margin $eco_b_setup_margin_ps -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin $eco_hold_margin_ps -skip_buffer_removal -skip_gate_cloning
if {$eco_scan_hold_margin_ps ne ""} {
    read_eco_constraints constraints/qeshm_ubd_flow.sdc
    repair_timing -hold -hold_margin $eco_scan_hold_margin_ps -skip_buffer_removal -skip_gate_cloning
    read_eco_constraints $eco_sdc
}
report_corner_slack 12_eco_edits
