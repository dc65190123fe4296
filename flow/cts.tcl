# Qeshm-UBD clock trees
source [file dirname [info script]]/layout.tcl

load_checkpoint 7_place
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Estimate clock wires on M5, which the trees use, instead of the platform's figure for M2
set_wire_rc -clock -layer $clock_estimate_layer

# Take the macro clock pins off the root net
# The tree builder would give the 22 macro pins a macro tree of their own, clocked well before the flops.
# They join the register tree once it is built instead.
set macro_clocks {}
foreach inst [macro_instances] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend macro_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "clock: [llength $macro_clocks] macro clock pins held back from the tree"

# Buffer each clock at its pin, so that the wire to the root is driven by a strong cell instead of the
# port's BUFx4 driver, which gave the root buffer's input 147 ps of slew at SS
set port_buffer [[ord::get_db] findMaster $clock_port_buffer]
foreach clock_port {clk_core clk_sched} {
    set bterm [$block findBTerm $clock_port]
    set port_net [$bterm getNet]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set buffer [odb::dbInst_create $block $port_buffer clkbuf_port_$clock_port]
    set net [odb::dbNet_create $block ${clock_port}_port]
    $net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$port_buffer getWidth], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$port_buffer getHeight], ([$box yMin] + [$box yMax]) / 2))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "clock: $clock_port buffered at its pin by [$port_buffer getName]"
}
detailed_placement

# Size the clock gates up, since an ICGx1 driving the root buffer of its subtree left 142 ps of slew there
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set resized 0
foreach inst [$block getInsts] {
    if {[string match ICGx1_ASAP7_75t_* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        incr resized
    }
}
puts "clock: $resized clock gates sized to $clock_gate_cell"
detailed_placement

# Build both trees
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7*}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -balance_levels -repair_clock_nets

# Time the trees as built
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Tree buffers that the root reaches without a gate
proc free_tree_buffers {root_name} {
    set found {}
    set nets [list [[ord::get_db_block] findNet $root_name]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL"} continue
            lappend found $inst
            lappend nets $out
        }
    }
    return $found
}

# Give each macro clock pin a buffer of its own, placed at the tree net whose arrival, with the buffer and
# the wire to the macro, clocks the macro macro_clock_advance ahead of the flops. The macros sit along the
# core's edges, far from the flops' tree, so the buffer drives the long wire. The early clock cuts the hold
# buffers at the macro inputs and lends the read paths time.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macro_buffer [[ord::get_db] findMaster $macro_clock_buffer]
set added 0
set macro_pins {}
foreach root [lsort -unique [lmap entry $macro_clocks {lindex $entry 1}]] {
    lassign [::clock_arrival::measure $root] name pins means
    set flop_mean [expr {1e12 * [dict get $means slow]}]
    set target [expr {$flop_mean - $macro_clock_advance}]
    set taps {}
    foreach inst [free_tree_buffers $root] {
        set pin [get_pins [$inst getName]/Y]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $times $root slow]} continue
        set points {}
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            set box [$iterm getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        lappend taps [list $inst [expr {1e12 * [dict get $times $root slow]}] $points]
    }
    puts [format "clock: %s flops at %.1f ps (slow), macros aimed at %.1f ps, %d tree nets to choose from" \
        $root $flop_mean $target [llength $taps]]
    foreach entry $macro_clocks {
        lassign $entry iterm net_name
        if {$net_name ne $root} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        set best_cost 1e18
        foreach tap $taps {
            lassign $tap inst time points
            set distance 1e18
            foreach point $points {
                lassign $point point_x point_y
                set here [expr {(abs($point_x - $x) + abs($point_y - $y)) / double($dbu)}]
                if {$here < $distance} {
                    set distance $here
                    set tap_x $point_x
                    set tap_y $point_y
                }
            }
            set predicted [expr {$time + $macro_buffer_delay + $macro_wire_ps_per_um * $distance}]
            set cost [expr {abs($predicted - $target) + $macro_tap_distance_weight * $distance}]
            if {$cost < $best_cost} {
                set best [list $inst $time $distance $predicted $tap_x $tap_y]
                set best_cost $cost
            }
        }
        lassign $best inst time distance predicted tap_x tap_y
        set source [[$inst findITerm Y] getNet]
        set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$added]
        set net [odb::dbNet_create $block clknet_macro_$added]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        $buffer setLocation [expr {$tap_x - [$macro_buffer getWidth] / 2}] [expr {$tap_y - [$macro_buffer getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        set label "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lappend macro_pins [list $label $predicted]
        puts [format "clock: %s fed from %s (%.1f ps), %.1f um away, predicted %.1f ps" $label \
            [$source getName] $time $distance $predicted]
        incr added
    }
}

# Split the long clock wires, the macro taps' among them, then legalize the tree's buffers
# The estimate must be made again after the netlist edits above, or repair stops on EST-0104.
estimate_parasitics -placement
repair_clock_nets -max_wire_length $clock_max_wire_um
detailed_placement
check_placement -verbose
connect_supplies

# Time with the macros on the tree
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_arrivals 8_cts
foreach entry $macro_pins {
    lassign $entry label predicted
    set times [::clock_arrival::at_vertex [lindex [[get_pins $label] vertices] 0] rise 1]
    dict for {clock corners} $times {
        puts [format "clock: 8_cts %s at %.1f ps (slow), predicted %.1f ps" $label \
            [expr {1e12 * [dict get $corners slow]}] $predicted]
    }
}
report_clock_slack 8_cts
report_figures 8_cts
write_checkpoint 8_cts
