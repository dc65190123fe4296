# Qeshm-UBD floorplan
source [file dirname [info script]]/common.tcl

read_views
read_verilog $out_dir/1_synth.v
link_design $top
read_constraints
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Sum the cell area and the growth of each flop into its scan twin
set cell_area 0.0
set scan_growth 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
        set scan_growth [expr {$scan_growth + $twin_area - $area}]
        incr flop_count
    }
}
set macro_area 0.0
set macros [macro_instances]
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "floorplan: %d macros %.0f um2, cells %.0f um2, %d flops add %.0f um2 of scan" \
    [llength $macros] $macro_area $cell_area $flop_count $scan_growth]
if {[llength $macros] != 20} {
    utl::error FLW 10 "floorplan: expected 20 macros, found [llength $macros]"
}

# Group the macros by use, in bank order
proc bank_index {inst} {
    set indices [regexp -all -inline {\[(\d+)\\?\]} [$inst getName]]
    if {![llength $indices]} {
        return 0
    }
    return [lindex $indices end]
}
foreach {use master} {grant fakeram_256x64 leftover fakeram7_64x256 context fakeregfile_128x64 sequence fakeram_256x128} {
    set members {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master} {
            lappend members [list [bank_index $inst] [$inst getName] $inst]
        }
    }
    set bank($use) {}
    foreach member [lsort -integer -index 0 [lsort -index 1 $members]] {
        lappend bank($use) [lindex $member 2]
    }
    set master [[lindex $bank($use) 0] getMaster]
    set size($use) [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
    puts "floorplan: $use banks [llength $bank($use)], [lindex $size($use) 0] x [lindex $size($use) 1] um"
}

# Size the core for the target utilization, widened where a macro row needs it
proc snap {value pitch} {
    return [expr {round(ceil($value / $pitch - 1e-6)) * $pitch}]
}
foreach use {grant leftover context sequence} {
    set width($use) [snap [lindex $size($use) 0] $site_width]
}
set row_length [expr {6 * $width(grant) + 3 * $grant_channel \
    + $width(context) + $grant_channel \
    + 2 * $width(leftover) + $leftover_channel \
    + $grant_channel + $width(sequence)}]
set core_area [expr {(($cell_area + $scan_growth) * $layout_growth + $macro_area) / $target_utilization}]
set derived_width [snap [expr {max(sqrt($core_area), $row_length)}] $site_width]
set derived_height [snap [expr {$core_area / $derived_width}] $row_height]
puts [format "floorplan: this netlist would derive a core of %.3f x %.3f um (%.0f um2)" \
    $derived_width $derived_height [expr {$derived_width * $derived_height}]]

# Build the frozen outline
lassign $core_size core_width core_height
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 ||
        abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
    utl::error FLW 15 "floorplan: the core $core_size is off the site grid"
}
if {$core_width < $row_length} {
    utl::error FLW 16 "floorplan: the macro row needs $row_length um of the core's $core_width"
}
set aspect [expr {$core_width / $core_height}]
puts [format "floorplan: core %.3f x %.3f um (%.0f um2), aspect %.2f, macro row needs %.1f um" \
    $core_width $core_height [expr {$core_width * $core_height}] $aspect $row_length]
if {$aspect > $max_aspect} {
    utl::error FLW 11 "floorplan: aspect $aspect is beyond $max_aspect"
}
if {2 * [lindex $size(sequence) 1] + 20.0 > $core_height} {
    utl::error FLW 12 "floorplan: the sequence macros leave no room for the egress pins"
}

# Make the die and rows
set margin [expr {4 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Place a macro with its lower left corner at x, flush with an edge, and return its right edge
proc put_macro {inst x edge orient} {
    global core_left core_bottom core_top site_width row_height
    set height [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set x [expr {$core_left + ceil(($x - $core_left) / $site_width - 1e-6) * $site_width}]
    if {$edge eq "north"} {
        set y [expr {$core_top - $height}]
        set y [expr {$core_bottom + floor(($y - $core_bottom) / $row_height + 1e-6) * $row_height}]
    } else {
        set y $core_bottom
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    return [expr {[[$inst getBBox] xMax] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Place the grant macros in mirrored pairs along both edges of the west half
set x $core_left
for {set pair 0} {$pair < 3} {incr pair} {
    foreach {edge offset} {north 0 south 6} {
        set right [put_macro [lindex $bank(grant) [expr {$offset + 2 * $pair}]] $x $edge MY]
        set end [put_macro [lindex $bank(grant) [expr {$offset + 2 * $pair + 1}]] [expr {$right + $grant_channel}] $edge R0]
    }
    set x $end
}

# Place the context macros back to back with the grant rows, pins facing east
put_macro [lindex $bank(context) 0] $x north MY
set context_end [expr {[put_macro [lindex $bank(context) 1] $x south MY] + $grant_channel}]

# Place the sequence macros in the east corners, pins facing west
set sequence_x [expr {$core_left + floor(($core_right - [lindex $size(sequence) 0] - $core_left) / $site_width) * $site_width}]
put_macro [lindex $bank(sequence) 0] $sequence_x north R0
put_macro [lindex $bank(sequence) 1] $sequence_x south R0

# Centre the leftover pairs between the context and sequence macros
set span_left $context_end
set span_right [expr {$sequence_x - $grant_channel}]
set pair_width [expr {2 * $width(leftover) + $leftover_channel}]
if {$pair_width > $span_right - $span_left} {
    utl::error FLW 13 "floorplan: the leftover macros do not fit between context and sequence macros"
}
set x [expr {max($span_left, min($span_right - $pair_width, ($core_left + $core_right - $pair_width) / 2))}]
foreach {edge offset} {north 0 south 2} {
    set right [put_macro [lindex $bank(leftover) $offset] $x $edge MY]
    put_macro [lindex $bank(leftover) [expr {$offset + 1}]] [expr {$right + $leftover_channel}] $edge R0
}

# Move the macros onto the M4 tracks
# Flush with the core's edge, every fakeram pin lies exactly between two M4 tracks, and the router then
# finds no path into some of them (DRT-0255). The move is 24 nm, inside the keep-out.
snap_macros_to_tracks

# Hold the pin channels for repair and hold buffers; a channel shared by a pair is half each macro's
foreach inst $macros {
    set box [$inst getBBox]
    set pins_east [expr {[$inst getOrient] eq "MY"}]
    set channel [dict get [list fakeram_256x64 [expr {$grant_channel / 2}] fakeram7_64x256 [expr {$leftover_channel / 2}] \
        fakeregfile_128x64 $grant_channel fakeram_256x128 $grant_channel] [[$inst getMaster] getName]]
    set x_left [expr {$pins_east ? [$box xMax] / double($dbu) : [$box xMin] / double($dbu) - $channel}]
    set x_right [expr {$pins_east ? [$box xMax] / double($dbu) + $channel : [$box xMin] / double($dbu)}]
    create_blockage -region [list $x_left [expr {[$box yMin] / double($dbu)}] $x_right [expr {[$box yMax] / double($dbu)}]] -soft
}

# Check that the macros are legal
check_macros

# Reserve every third M7 track for the other instance's egress bus
set m7 [$tech findLayer M7]
set die [$block getDieArea]
set half_width [expr {round($m7_reserve_width * $dbu / 2)}]
set reserved 0
for {set track [expr {round($m7_offset * $dbu)}]} {$track < [$die xMax]} {incr track [expr {round(3 * $m7_pitch * $dbu)}]} {
    odb::dbObstruction_create $block $m7 [expr {$track - $half_width}] [$die yMin] [expr {$track + $half_width}] [$die yMax]
    incr reserved
}
puts "floorplan: $reserved M7 tracks reserved"

# Place the ports by edge
place_ports

# Insert taps and end caps, and cut the rows on each macro's rim
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_keepout -halo_width_y $macro_keepout
connect_supplies

write_checkpoint 2_floorplan
