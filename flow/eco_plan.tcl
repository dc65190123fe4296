# Qeshm-UBD timing ECO: choice of the cell swaps
source [file dirname [info script]]/layout.tcl
source [file dirname [info script]]/extract.tcl

set ::clock_tree_built 1
load_checkpoint 11_route
set_repair_dont_use
set block [ord::get_db_block]

# Time on extracted parasitics. Extraction drops the router's patches from the wires, so this session
# only chooses the swaps and writes no database; eco.tcl applies them to the routed database.
extract_and_read 12_eco_before
report_clock_slack 12_eco_before
report_hold_slack 12_eco_before

# Note each instance's master and place
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair setup by swapping cells for faster ones of the same footprint only, so that no wire moves.
# A round with new buffers took R16 back through a whole detailed route (1.8 million violations in the
# first pass, 41 GB), because the router takes up every net that the incremental global route guides.
# A swap marks its nets for the global router, which must be set up for it (else a crash in addDirtyNet).
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental
# Only Vt swaps keep the footprint: the kit's drive strengths share a Liberty footprint, so a size-up
# under -match_cell_footprint still widened 10 cells in R18.
repair_timing -setup -setup_margin $setup_margin_ps -sequence vt_swap -repair_tns 100 -skip_pin_swap \
    -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp

# Write the swaps, and stop on any change beyond a swap in place
set faults 0
set swaps {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr faults
        continue
    }
    lassign [dict get $before $name] master x y
    set new_master [$inst getMaster]
    if {[list $x $y] ne [$inst getLocation]} {
        incr faults
    } elseif {$master ne [$new_master getName]} {
        set old_master [[ord::get_db] findMaster $master]
        if {[$old_master getWidth] != [$new_master getWidth] || [$old_master getHeight] != [$new_master getHeight]} {
            incr faults
        }
        lappend swaps [list $name $master [$new_master getName]]
    }
}
if {$faults || [llength [$block getInsts]] != [dict size $before]} {
    utl::error FLW 80 "eco: $faults cells added, moved or resized out of their footprint"
}
set stream [open $out_dir/12_eco.swaps w]
foreach swap $swaps {
    puts $stream $swap
}
close $stream
puts "eco: [llength $swaps] cells to swap in place, written to $out_dir/12_eco.swaps"
