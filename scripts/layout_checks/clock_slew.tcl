# Clock tree slew at one corner and mode
source [file dirname [info script]]/common.tcl

set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set check "clock_slew $corner $mode"

# Read this corner's Liberty only, so that no other corner's slews mix in
foreach id {1111 1140 1212} {
    suppress_message STA $id
}
foreach vt {LVT RVT SLVT} {
    foreach name [list INVBUF_${vt}_${corner}_nldm_220122.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                      AO_${vt}_${corner}_nldm_211120.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz \
                      SEQ_${vt}_${corner}_nldm_220123.lib] {
        set library $lib_dir/asap7sc7p5t_$name
        if {![file exists $library]} {
            abandon $check "no Liberty file $library"
        }
        read_liberty $library
    }
}

# Read the macros' typical view at every corner, since the kit has no other
foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
}

open_layout $check
set block [ord::get_db_block]
read_constraints constraints/qeshm_ubd_$mode.sdc

# Propagate the clocks, because an ideal clock takes its slew at register pins from the SDC
set_propagated_clock [all_clocks]

# Take the parasitics from the corner's SPEF, else from the global routes, else from placement
set_parasitics_layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_estimate_layer
set spef_dir [expr {[info exists ::env(CLOCK_SPEF_DIR)] ? $::env(CLOCK_SPEF_DIR) : ""}]
if {$spef_dir ne ""} {
    set spef $spef_dir/[dict get {SS slow TT typ FF fast} $corner].spef
    if {![file exists $spef]} {
        abandon $check "no SPEF at $spef"
    }
    read_spef $spef
    set parasitics "SPEF $spef"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "estimate from global routing"
} else {
    estimate_parasitics -placement
    set parasitics "estimate from placement"
}
if {$spef_dir eq "" && [grt::have_detailed_route $block]} {
    append parasitics ", which leaves the detailed wires out"
}

# Trace each clock from its port through every cell that passes it on, down to the register clock pins.
# Outputs without a net, such as the tree builder's dummy loads, are left out.
set network_nets [llength [sta::find_all_clk_nets]]
set tree_pins {}
set tree_nets 0
set registers {}
foreach clock [all_clocks] {
    set drivers [get_property $clock sources]
    while {[llength $drivers]} {
        set driver [lindex $drivers 0]
        set drivers [lrange $drivers 1 end]
        if {[sta::Pin_is_top_level_port $driver]} {
            set net [get_nets -quiet [get_full_name $driver]]
        } else {
            set net [get_nets -quiet -of_objects $driver]
        }
        if {$net eq "" || $net eq "NULL"} continue
        dict set tree_pins [get_full_name $driver] $driver
        incr tree_nets
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set name [get_full_name $load]
            if {[dict exists $tree_pins $name]} continue
            dict set tree_pins $name $load
            if {[get_property $load is_register_clock]} {
                lappend registers $name
                continue
            }
            foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
                if {[llength [get_property $output clocks]]} {
                    lappend drivers $output
                }
            }
        }
    }
}
puts "$check: [thousands [dict size $tree_pins]] pins on [thousands $tree_nets] clock nets, [thousands [llength $registers]] register clock pins"
if {![llength $registers]} {
    abandon $check "no clock reaches a register clock pin"
}
if {$tree_nets != $network_nets} {
    abandon $check "the trace walked $tree_nets clock nets, but OpenSTA's clock network has $network_nets"
}

# Stop when a driver on the tree has no parasitics, as from a SPEF of another netlist, since its slews would read low
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]
set bare {}
foreach line [split $annotation "\n"] {
    set name [string map {\\ {}} [string trim $line]]
    if {[string match " *" $line] && [dict exists $tree_pins $name]} {
        lappend bare $name
    }
}
if {[llength $bare]} {
    abandon $check "[llength $bare] drivers on the clock trees have no parasitics, [lindex $bare 0] among them"
}

# Find register clock pins that no clock reaches, since their slew would go unchecked
set unreached {}
foreach pin [all_registers -clock_pins] {
    if {![dict exists $tree_pins [get_full_name $pin]]} {
        lappend unreached [get_full_name $pin]
    }
}

# Read the worst slew, rise or fall, at every pin of the tree
proc pin_slews {names} {
    global tree_pins
    set slews {}
    foreach name $names {
        set pin [dict get $tree_pins $name]
        if {[catch {get_property [get_cells -of_objects $pin] ref_name} cell]} {
            set cell port
        }
        lappend slews [list [get_property $pin slew_max] $name $cell]
    }
    return [lsort -real -decreasing -index 0 $slews]
}
proc worst_five {slews} {
    set lines {}
    foreach entry [lrange $slews 0 4] {
        lassign $entry slew name cell
        lappend lines [format "%8.1f ps  %s (%s)" $slew $name $cell]
    }
    return $lines
}
set tree_slews [pin_slews [dict keys $tree_pins]]
set tree_worst [lindex $tree_slews 0 0]
set tree_over 0
foreach entry $tree_slews {
    if {[lindex $entry 0] <= $clock_tree_slew_max} break
    incr tree_over
}
set passed [expr {$tree_over == 0 && [llength $unreached] == 0}]
set summary [format "worst %.1f ps over %s pins, %s above %.0f ps" $tree_worst [thousands [llength $tree_slews]] \
    [thousands $tree_over] $clock_tree_slew_max]
set details [list "parasitics: $parasitics" "worst pins of the tree:" {*}[worst_five $tree_slews]]

# Hold the register clock pins to their own limit at the typical corner
if {$corner eq "TT"} {
    set register_slews [pin_slews $registers]
    set register_over 0
    foreach entry $register_slews {
        if {[lindex $entry 0] <= $register_clock_slew_max} break
        incr register_over
    }
    if {$register_over} {
        set passed 0
    }
    append summary [format ", register clock pins worst %.1f ps, %s above %.0f ps" [lindex $register_slews 0 0] \
        [thousands $register_over] $register_clock_slew_max]
    lappend details "worst register clock pins:" {*}[worst_five $register_slews]
}

if {[llength $unreached]} {
    append summary ", [thousands [llength $unreached]] register clock pins reached by no clock"
    lappend details "register clock pins reached by no clock:" {*}[lrange $unreached 0 4]
}
finish $check $passed $summary $details
