# Qeshm-UBD routed ECO: revision B's own edits

# Repair slew on the flow's SDC as well, at revision B's limit
# The functional SDC holds scan_en low, so the scan-enable nets carry no slew there. Sign-off read 120.8 ps
# at 18 scan-enable pins of R19's revision B round, against 110 ps.
read_eco_constraints constraints/qeshm_ubd_flow.sdc
set_max_transition 110 [current_design]

# Release the fanout trees' dont_touch nets to the repair, and hold them again after it
# The trees' leaves are dont_touch so that placement-time repair doesn't string them into chains, and
# repair_design skips such nets. In R20's revision B, 18 scan-enable pins on one leaf net read 120.8 ps, of
# which the wire made 60 ps, so a faster leaf buffer alone left 116 ps.
set held_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
        $net setDoNotTouch 0
        lappend held_nets $net
    }
}
puts "eco: [llength $held_nets] dont_touch nets released to the slew repair"
repair_design -slew_margin $eco_slew_margin_pct
foreach net $held_nets {
    $net setDoNotTouch 1
}
read_eco_constraints $eco_sdc

# Repair setup again with a margin, then hold
# R19's round repaired setup to 0 ps, on placement estimates for its new nets, and sign-off then read
# -5.3 ps at SS on one path that its hold buffers had lengthened.
set eco_b_setup_margin_ps 8
repair_timing -setup -setup_margin $eco_b_setup_margin_ps -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin $eco_hold_margin_ps -skip_buffer_removal -skip_gate_cloning
if {$eco_scan_hold_margin_ps ne ""} {
    read_eco_constraints constraints/qeshm_ubd_flow.sdc
    repair_timing -hold -hold_margin $eco_scan_hold_margin_ps -skip_buffer_removal -skip_gate_cloning
    read_eco_constraints $eco_sdc
}
report_corner_slack 12_eco_edits
