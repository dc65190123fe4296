# Qeshm-UBD revision B: cell swaps in place on the routed ECO
source [file dirname [info script]]/layout.tcl
source [file dirname [info script]]/eco_common.tcl
source [file dirname [info script]]/eco_swaps.tcl

set ::clock_tree_built 1
read_views
read_db $::env(ECO_FROM)
set_parasitics_layers
set_repair_dont_use
set block [ord::get_db_block]

# Time revision B's constraints on extracted parasitics
# The SDC is read after the parasitics, so that the port delays count from the extracted clock arrival.
# Extraction drops the router's patches from the wires, so this session only chooses the swaps, and
# eco.tcl applies them to the routed database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/12_eco_swap_before.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/12_eco_swap_before.spef
}

# Note the worst hold in each mode
set hold_sdcs $::env(ECO_SWAP_HOLD_SDCS)
set mode_hold_before [mode_worst_holds $hold_sdcs]
read_eco_constraints $eco_sdc
report_corner_slack 12_eco_swap_before

# Note each instance's master and place
set before [instance_places]

# Swap data cells for faster ones of the same footprint on the paths short of setup
# A swap marks its nets for the global router, which must be set up for it.
set eco_setup_target_ps 3
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_target_ps -sequence vt_swap -repair_tns 100 -skip_pin_swap \
    -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp
report_corner_slack 12_eco_swap_vt

# Swap the flops of the paths still short
# The data cells of R20's revision B paths were SLVT already, and its worst path (candidate_valid to
# drain_data, -3.8 ps at SS) started at an LVT flop. A swap is kept where the setup shortfall falls and
# hold through the flop stays above eco_hold_floor_ps, which leaves room for the final extraction on top
# of revision B's 10 ps of hold uncertainty.
set eco_hold_floor_ps 3
set eco_swap_gain_ps 0.5

proc setup_shortfall {} {
    global eco_setup_target_ps
    set shortfall 0
    foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max $eco_setup_target_ps] {
        set shortfall [expr {$shortfall + $eco_setup_target_ps - [get_property $path slack]}]
    }
    return $shortfall
}

proc data_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [[$iterm getMTerm] getName] ni {CLK SE}} {
            lappend pins [get_pins [$iterm getName]]
        }
    }
    return $pins
}

proc hold_slack_through {pins} {
    set paths [find_timing_paths -path_delay min -through $pins -group_path_count 1]
    if {![llength $paths]} { return 1e6 }
    return [get_property [lindex $paths 0] slack]
}

set flops_swapped 0
for {set pass 1} {$pass <= 6} {incr pass} {
    set names {}
    foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
        -slack_max $eco_setup_target_ps] {
        foreach point {startpoint endpoint} {
            # A port has no cell to swap
            set pin [get_property $path $point]
            if {[$pin is_top_level_port]} continue
            set name [[sta::sta_to_db_inst [$pin instance]] getName]
            if {$name ni $names} { lappend names $name }
        }
    }
    set kept 0
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![regexp {^(S?DF\w*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem old_vt]} {
            continue
        }
        set old_master [[$inst getMaster] getName]
        set pins [data_pins $inst]
        set shortfall_before [setup_shortfall]
        set hold_before [hold_slack_through $pins]
        replace_cell $name ${stem}SL
        set shortfall_after [setup_shortfall]
        set hold_after [hold_slack_through $pins]
        if {$shortfall_after < $shortfall_before - $eco_swap_gain_ps && $hold_after >= min($hold_before, $eco_hold_floor_ps)} {
            puts [format "eco: %s %s to %sSL, setup shortfall %.1f to %.1f ps, hold %.1f to %.1f ps" $name \
                $old_master $stem $shortfall_before $shortfall_after $hold_before $hold_after]
            incr kept
        } else {
            replace_cell $name $old_master
        }
    }
    incr flops_swapped $kept
    puts "eco: flop pass $pass kept $kept swaps"
    if {!$kept} break
}
report_corner_slack 12_eco_swap_flops

# Speed up the drivers of pins over the slew limit, less the margin
# R20's revision B read 120.8 ps at 18 scan-enable pins, whose fanout-tree leaves the ECO's repair_design
# skips as dont_touch nets. An SLVT leaf buffer of the same footprint drives them within the limit.
set eco_slew_limit_ps [expr {110.0 * (1 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
set_max_transition $eco_slew_limit_ps [current_design]
utl::teeStringBegin
report_check_types -max_slew -violators -digits 2
set slew_report [utl::teeStringEnd]
set drivers {}
set pins_over 0
foreach pin_name [slew_violators $slew_report] {
    incr pins_over
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin_name]]
    if {$iterm eq "NULL"} {
        utl::error FLW 93 "eco: no pin $pin_name in the database"
    }
    set net [$iterm getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[$driver getName] ni $drivers} { lappend drivers [$driver getName] }
        }
    }
}
puts "eco: $pins_over pins over [format %.1f $eco_slew_limit_ps] ps, [llength $drivers] drivers"
set drivers_swapped 0
foreach name $drivers {
    set inst [$block findInst $name]
    if {![regexp {^(\w+_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem]} {
        puts "eco: $name ([[$inst getMaster] getName]) has no faster twin of its footprint"
        continue
    }
    set old_master [[$inst getMaster] getName]
    set pins [data_pins $inst]
    set hold_before [hold_slack_through $pins]
    replace_cell $name ${stem}SL
    set hold_after [hold_slack_through $pins]
    if {$hold_after < min($hold_before, $eco_hold_floor_ps)} {
        replace_cell $name $old_master
        puts [format "eco: %s kept as %s, hold %.1f to %.1f ps" $name $old_master $hold_before $hold_after]
        continue
    }
    incr drivers_swapped
}
utl::teeStringBegin
report_check_types -max_slew -violators -digits 2
set slew_report [utl::teeStringEnd]
set pins_left [regexp -all {VIOLATED} $slew_report]
puts "eco: $drivers_swapped drivers swapped, $pins_left pins left over [format %.1f $eco_slew_limit_ps] ps"

# Check hold in every mode after the swaps
report_corner_slack 12_eco_swap_func
check_swap_hold $mode_hold_before $eco_hold_floor_ps

# Write the swaps, and stop on any change beyond a swap in place
set swaps [swaps_in_place $before]
set stream [open $out_dir/12_eco.swaps w]
foreach swap $swaps {
    puts $stream $swap
}
close $stream
puts "figure: b swaps [llength $swaps] ($flops_swapped flops, $drivers_swapped slew drivers)"
