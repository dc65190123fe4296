# Qeshm-UBD settings and procedures after placement
source [file dirname [info script]]/common.tcl

# Clock trees
set clock_estimate_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_port_buffer BUFx12f_ASAP7_75t_L
set clock_gate_cell ICGx4_ASAP7_75t_R
# Longest clock wire between buffers, to hold every pin of the tree under 100 ps at SS
set clock_max_wire_um 40
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clock_advance 50
set macro_buffer_delay 45
set macro_wire_ps_per_um 0.6
set macro_tap_distance_weight 0.1

# Repair after the trees
# Revision B raises hold uncertainty from 5 to 10 ps and lowers data slew to 110 ps, so A is repaired to
# B's figures with 15 ps more hold for the change to routed parasitics. The routed ECO repairs what
# extraction takes beyond that (16.3 ps on R16's worst input path). A margin of 25 ps took R17's first
# repair to 10,355 hold buffers, over the hold-cell limit.
set hold_margin_ps 20
set hold_buffer_pct 20
set slew_margin_pct 27

# Routing
set route_adjustment 0.25
set route_iterations 64

# Fill
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Report hold slack for each clock at the fast and slow corners
proc report_hold_slack {stage} {
    global out_dir
    report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out_dir/$stage.hold.rpt
    foreach clock {clk_core clk_sched} {
        set paths [find_timing_paths -path_delay min -group_path_count 1 -path_group $clock]
        set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
        puts "timing: $stage $clock worst hold slack $slack ps"
    }
    report_worst_slack -min -digits 1
}

# Print each clock's arrival at its flops and at the macros, at each corner
proc report_clock_arrivals {stage} {
    set macros [::clock_arrival::macros]
    dict for {clock pins} [::clock_arrival::latencies] {
        set flop_times {}
        set macro_times {}
        dict for {pin corners} $pins {
            set is_macro [expr {[[[$pin instance] cell] name] in $macros}]
            dict for {corner time} $corners {
                if {$is_macro} { dict lappend macro_times $corner $time } else { dict lappend flop_times $corner $time }
            }
        }
        foreach {kind times} [list flops $flop_times macros $macro_times] {
            dict for {corner values} $times {
                set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
                puts [format "clock: %s %s %s at %s, %d pins, %.1f to %.1f ps, mean %.1f ps" $stage $clock $kind $corner \
                    [llength $values] [expr {1e12 * [tcl::mathfunc::min {*}$values]}] \
                    [expr {1e12 * [tcl::mathfunc::max {*}$values]}] [expr {1e12 * $mean}]]
            }
        }
    }
}
