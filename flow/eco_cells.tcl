# Qeshm-UBD routed ECO with new cells
set flow_dir [file dirname [info script]]
source $flow_dir/layout.tcl
source $flow_dir/eco_common.tcl

# Margins of the round
# On the flow's SDC, hold is repaired to 8 ps over its 5 ps of uncertainty, so that revision B's 10 ps is
# met with 3 ps to spare for the change from these parasitics to the final extraction, and slew to 27%
# under its 150 ps, which gives revision B's 110 ps. A round on revision B's own SDC sets smaller margins.
proc eco_setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set eco_hold_margin_ps [eco_setting ECO_HOLD_MARGIN 8]
set eco_setup_margin_ps 0
set eco_slew_margin_pct [eco_setting ECO_SLEW_MARGIN 27]
# Hold margin on the flow's SDC for a round on a mode's SDC, empty for none
# A functional SDC holds scan_en low and so leaves the shift paths untimed. The flow's SDC leaves it free,
# and its 5 ps of uncertainty plus this margin must cover the mode's uncertainty plus its own margin.
set eco_scan_hold_margin_ps [eco_setting ECO_SCAN_HOLD_MARGIN ""]

set ::clock_tree_built 1
load_checkpoint 11_route
set_repair_dont_use
set block [ord::get_db_block]
report_step_time load

# Time both corners on the routed parasitics that eco_plan.tcl extracted
foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/12_eco_before.spef
}
read_eco_constraints $eco_sdc
puts "eco: timing on $eco_sdc, hold margin $eco_hold_margin_ps ps, slew margin $eco_slew_margin_pct%"

# Estimate the nets that the repair changes from placement, keeping the SPEF on all others
# Without a source the new nets got no wire at all (EST-0027), and a slew buffer sized so cost 24 ps of setup.
est::set_parasitics_src placement
report_corner_slack 12_eco_spef

# Note every cell's master and place, and every net's pins
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}
report_step_time spef

# Set up the incremental global router, which every later edit reports its nets to
# A swap without it crashed in addDirtyNet.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental

# Repair slew, setup and hold on the routed parasitics
# Buffer removal stays off, since it broke the incremental router's edge usage (GRT-0228).
repair_design -slew_margin $eco_slew_margin_pct
repair_timing -setup -setup_margin $eco_setup_margin_ps -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin $eco_hold_margin_ps -skip_buffer_removal -skip_gate_cloning

# Repair the shift paths' hold on the flow's SDC
if {$eco_scan_hold_margin_ps ne ""} {
    read_eco_constraints constraints/qeshm_ubd_flow.sdc
    repair_timing -hold -hold_margin $eco_scan_hold_margin_ps -skip_buffer_removal -skip_gate_cloning
    read_eco_constraints $eco_sdc
}
report_corner_slack 12_eco_repaired
check_slvt_share
report_step_time repair

# Apply the round's own edits, which may move cells and release nets to route again
set eco_moved_cells {}
set eco_released_nets {}
if {[info exists ::env(ECO_EDITS)]} {
    source $::env(ECO_EDITS)
}

# Legalize the new, resized and moved cells around every other cell, locked in place
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED" && $name ni $eco_moved_cells
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
connect_supplies
report_step_time placement

# Sort the cells into added, resized and moved
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $cells_before $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        lappend moved $name
    }
}
set removed [expr {[dict size $cells_before] + [llength $added] - [llength [$block getInsts]]}]
set changed_cells {}
foreach name [concat $added $resized $moved] {
    dict set changed_cells $name 1
}

# Find the nets whose pins changed or moved
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set hit [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {$hit} break
        set hit [dict exists $changed_cells [[$iterm getInst] getName]]
    }
    if {$hit} {
        dict set touched $name 1
    }
}
foreach name $eco_released_nets {
    dict set touched $name 1
}

# Destroy the wires of those nets
set destroyed 0
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
set wired_before {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        dict set wired_before [$net getName] 1
    }
}

# Route the touched nets globally
# The incremental router can also take up the wires of nets next to them, which it reroutes in its own
# guides. Those nets are routed again with the touched ones, since they have lost their wiring.
global_route -end_incremental
set taken_nets {}
dict for {name flag} $wired_before {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        dict set touched $name 1
        dict set taken_nets $name 1
        puts "eco: global route took up the wires of untouched net $name, which is routed again"
    }
}
report_step_time global_route

# Write the placed database and the changes for the routing sessions
write_db $out_dir/12_eco_placed.odb
set stream [open $out_dir/12_eco.changes w]
foreach name $added {
    puts $stream [list added $name [[[$block findInst $name] getMaster] getName]]
}
foreach name $resized {
    puts $stream [list resized $name [lindex [dict get $cells_before $name] 0] [[[$block findInst $name] getMaster] getName]]
}
foreach name $moved {
    puts $stream [list moved $name]
}
foreach name $eco_released_nets {
    puts $stream [list released $name edits]
}
dict for {name flag} $taken_nets {
    puts $stream [list released $name global_route]
}
foreach name [lsort [dict keys $touched]] {
    puts $stream [list rerouted $name]
}
close $stream

# Print the round's cell and net figures
# The share counts against the placed standard cells, which leaves out macros, fill, taps and decaps.
set standard_cells 0
dict for {name cell} $cells_before {
    if {[lindex $cell 0] ni $macro_masters && ![regexp {^(FILLER|TAPCELL|DECAP)} [lindex $cell 0]]} {
        incr standard_cells
    }
}
set share [expr {100.0 * [dict size $changed_cells] / $standard_cells}]
puts "figure: 12_eco standard_cells_before $standard_cells"
puts "figure: 12_eco cells_added [llength $added]"
puts "figure: 12_eco cells_resized [llength $resized]"
puts "figure: 12_eco cells_moved [llength $moved]"
puts "figure: 12_eco cells_removed $removed"
puts [format "figure: 12_eco cells_changed_pct %.2f" $share]
puts "figure: 12_eco nets_destroyed $destroyed"
puts "figure: 12_eco nets_rerouted [dict size $touched]"
puts "figure: 12_eco untouched_nets_taken_by_global_route [dict size $taken_nets]"
report_step_time figures

# Route the touched nets in sessions of their own, around the others held as special nets
# A held net cannot move, so a marker between it and a touched net can outlast every pass: R18's revision
# B round kept 43 such markers after six passes, 36 of them on changed cells. Each held net on a marker is
# released with its old wiring and guides, and the round is routed again. Releasing every net that crosses
# a changed cell instead (634 nets) left more markers, since each was routed again along its whole length.
# After each round, eco_check.tcl checks the spliced wiring with every net regular, and the held nets on its
# markers are released as well, since the routing session cannot see corner spacing to a held net.
set eco_route_rounds 4
set outlines {}
foreach name [dict keys $changed_cells] {
    set box [[$block findInst $name] getBBox]
    lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name]
}
for {set round 1} {$round <= $eco_route_rounds} {incr round} {
    foreach script {eco_hold.tcl eco_route.tcl eco_check.tcl} {
        eco_session 0 openroad -exit -no_init $flow_dir/$script
    }
    set stream [open $out_dir/12_eco.blocking]
    set blocking [split [string trim [read $stream]] \n]
    close $stream
    if {![llength $blocking] || $round == $eco_route_rounds} break
    file rename -force $out_dir/12_eco.drc.rpt $out_dir/12_eco_round$round.drc.rpt

    # Release the held nets on the markers, noting those whose M1 or M2 wiring crosses a changed cell
    set near [nets_over_boxes $blocking $outlines]
    set stream [open $out_dir/12_eco.changes a]
    foreach name $blocking {
        puts $stream [list released $name [expr {[dict exists $near $name] ? "changed_cell" : "marker"}]]
        puts $stream [list rerouted $name]
    }
    close $stream
    puts "eco: round $round left markers on [llength $blocking] held nets, [dict size $near] of them across changed\
        cells, which are released for round [expr {$round + 1}]"
}

# Splice their wiring into the placed database
eco_session 0 openroad -exit -no_init $flow_dir/eco_cells_splice.tcl
