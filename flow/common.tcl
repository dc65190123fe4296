# Qeshm-UBD flow procedures
source [file dirname [info script]]/settings.tcl

set top $::env(TOP)
set out_dir $::env(OUT_DIR)
set_thread_count $thread_count

# Read the kit's views, with the slow and fast corners side by side
proc read_views {} {
    global lib_dir platform_dir tech_lef macro_masters

    # Silence the kit's known Liberty quirks
    foreach id {1111 1140 1212} {
        suppress_message STA $id
    }
    define_corners slow fast
    foreach {corner tag} {slow SS fast FF} {
        foreach vt {LVT RVT SLVT} {
            foreach name [list INVBUF_${vt}_${tag}_nldm_220122.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                              AO_${vt}_${tag}_nldm_211120.lib.gz OA_${vt}_${tag}_nldm_211120.lib.gz \
                              SEQ_${vt}_${tag}_nldm_220123.lib] {
                read_liberty -corner $corner $lib_dir/asap7sc7p5t_$name
            }
        }
        foreach macro $macro_masters {
            read_liberty -corner $corner $lib_dir/$macro.lib
        }
    }
    read_lef $tech_lef
    foreach vt {L R SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform_dir/lef/$macro.lef
    }
}

# Read a checkpoint and its constraints
proc load_checkpoint {name} {
    global out_dir
    read_views
    read_db $out_dir/$name.odb
    read_constraints
    set_parasitics_layers
}

# Read the SDC, and stop on any name in it that matches nothing
proc read_constraints {{sdc constraints/qeshm_ubd_flow.sdc}} {
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc} message]
    set text [utl::teeStringEnd]
    if {$failed} {
        utl::error FLW 1 "constraints: $message"
    }
    set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|matches nothing|no match)} $text]
    if {$unmatched} {
        utl::error FLW 2 "constraints: $unmatched names in the SDC match nothing"
    }
}

# Give every layer its resistance and capacitance
proc set_parasitics_layers {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
}

# Stop on an unconstrained endpoint or an unclocked register
proc check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    set text [utl::teeStringEnd]
    set unconstrained 0
    set unclocked 0
    regexp {(\d+) unconstrained endpoints?} $text -> unconstrained
    regexp {(\d+) unclocked register} $text -> unclocked
    if {[string trim $text] ne ""} {
        utl::error FLW 3 "constraints: check_setup reports $unconstrained unconstrained endpoints and $unclocked unclocked registers"
    }
    puts "constraints: every endpoint constrained"
}

# Write a checkpoint
proc write_checkpoint {name} {
    global out_dir
    write_db $out_dir/$name.odb
    puts "checkpoint: $out_dir/$name.odb"
}

# Instances of the SRAM macros
proc macro_instances {} {
    global macro_masters
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $macro_masters} {
            lappend found $inst
        }
    }
    return $found
}

# Move each macro by half a track where needed, so that its pins lie on the M4 tracks, with any supply
# vias on its pins
proc snap_macros_to_tracks {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    set m4 [$tech findLayer M4]
    set grid [$block findTrackGrid $m4]
    set pitch [lindex [$grid getGridPatternY 0] 2]
    set offset [lindex [$grid getGridPatternY 0] 0]
    set core [$block getCoreArea]
    set moved 0
    set vias 0
    foreach inst [macro_instances] {
        set pin ""
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} { set pin $iterm; break }
        }
        set box [$pin getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set off [expr {($centre - $offset) % $pitch}]
        if {$off == 0} continue
        set dy [expr {$off <= $pitch / 2 ? -$off : $pitch - $off}]
        set ibox [$inst getBBox]
        if {[$ibox yMin] + $dy < [$core yMin]} { incr dy $pitch }
        if {[$ibox yMax] + $dy > [$core yMax]} { incr dy -$pitch }
        set x0 [$ibox xMin]; set y0 [$ibox yMin]; set x1 [$ibox xMax]; set y1 [$ibox yMax]
        foreach name {VDD VSS} {
            set net [$block findNet $name]
            if {$net eq "NULL"} continue
            foreach swire [$net getSWires] {
                foreach wire [$swire getWires] {
                    if {![$wire isVia]} continue
                    set via [$wire getTechVia]
                    if {$via eq "NULL"} { set via [$wire getBlockVia] }
                    if {[[$via getBottomLayer] getName] ne "M4"} continue
                    lassign [$wire getViaXY] vx vy
                    if {$vx < $x0 || $vx > $x1 || $vy < $y0 || $vy > $y1} continue
                    odb::dbSBox_create $swire $via $vx [expr {$vy + $dy}] [$wire getWireShapeType]
                    odb::dbSBox_destroy $wire
                    incr vias
                }
            }
        }
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] lx ly
        $inst setLocation $lx [expr {$ly + $dy}]
        $inst setPlacementStatus FIRM
        incr moved
    }
    puts "macros: $moved moved onto the M4 tracks (pitch $pitch, offset $offset), $vias supply vias moved with them"
}

# Stop on a macro that overlaps another, lies off the site grid or leaves the core
proc check_macros {} {
    global site_width row_height
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set site [expr {round($site_width * $dbu)}]
    set row [expr {round($row_height * $dbu)}]
    set faults {}
    set macros [macro_instances]
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name leaves the core"
        }
        if {([$box xMin] - [$core xMin]) % $site} {
            lappend faults "$name is off the site grid at ([$box xMin], [$box yMin])"
        }
        foreach other $macros {
            if {$other eq $inst || [$other getName] < $name} continue
            set with [$other getBBox]
            if {[$box xMin] < [$with xMax] && [$with xMin] < [$box xMax] && [$box yMin] < [$with yMax] && [$with yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    foreach fault $faults {
        puts "macros: $fault"
    }
    if {[llength $faults]} {
        utl::error FLW 20 "macros: [llength $faults] illegal placements"
    }
    puts "macros: [llength $macros] placed legally"
}

# Ports of the block whose names match any of the patterns
proc port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

# Place the ports by edge: ingress west between the grant rows, egress east between the sequence macros,
# and the rest south over the leftover macros, which leave M5 free
proc place_ports {} {
    global macro_keepout edge_pin_layers south_pin_layer
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set west_low [$core yMin]
    set west_high [$core yMax]
    set east_low [$core yMin]
    set east_high [$core yMax]
    set south_low [$core xMin]
    set south_high [$core xMax]
    set keepout [expr {round($macro_keepout * $dbu)}]
    foreach inst [macro_instances] {
        set box [$inst getBBox]
        set north [expr {[$box yMax] > ([$core yMin] + [$core yMax]) / 2}]
        if {[$box xMin] == [$core xMin]} {
            if {$north} { set west_high [$box yMin] } else { set west_low [$box yMax] }
        }
        if {[$core xMax] - [$box xMax] < $keepout} {
            if {$north} { set east_high [$box yMin] } else { set east_low [$box yMax] }
        }
        if {!$north} {
            switch [[$inst getMaster] getName] {
                fakeregfile_128x64 { set south_low [$box xMax] }
                fakeram_256x128 { set south_high [$box xMin] }
            }
        }
    }
    set to_um [expr {1.0 / $dbu}]
    set west [format "left:%.3f-%.3f" [expr {($west_low + $keepout) * $to_um}] [expr {($west_high - $keepout) * $to_um}]]
    set east [format "right:%.3f-%.3f" [expr {($east_low + $keepout) * $to_um}] [expr {($east_high - $keepout) * $to_um}]]
    set south [format "bottom:%.3f-%.3f" [expr {($south_low + $keepout) * $to_um}] [expr {($south_high - $keepout) * $to_um}]]
    puts "ports: ingress $west, egress $east, configuration, scan, clocks and resets $south"
    set_io_pin_constraint -pin_names [port_names {cw_*}] -region $west
    set_io_pin_constraint -pin_names [port_names {burst_*}] -region $east
    set_io_pin_constraint -pin_names [port_names {cfg_* scan_* clk_* rst_*}] -region $south
    place_pins -hor_layers $edge_pin_layers -ver_layers $south_pin_layer -exclude top:*
}

# Return the buffer that a port's net joins at the pin, or nothing
proc port_buffer {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
        return ""
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
        return ""
    }
    return $inst
}

# Return the data ports that must have a buffer: every signal port with a load or a driver but the clocks,
# whose buffers the tree stage adds
proc buffered_ports {} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk_core clk_sched}} continue
        if {[llength [$net getITerms]]} {
            lappend ports $bterm
        }
    }
    return $ports
}

# Buffer every data port at its pin and keep the buffers through repair. buffer_ports leaves out inputs
# under case analysis and outputs tied to a constant, which get a buffer of their own.
proc buffer_ports_at_pins {buffer_cell} {
    buffer_ports -inputs -outputs -buffer_cell $buffer_cell
    set added 0
    foreach bterm [buffered_ports] {
        if {[port_buffer $bterm] ne ""} continue
        insert_buffer -net [[$bterm getNet] getName] -buffer_cell $buffer_cell \
            -buffer_name port_buffer_$added -net_name port_net_$added
        incr added
    }
    set count 0
    foreach bterm [buffered_ports] {
        if {[port_buffer $bterm] eq ""} {
            utl::error FLW 41 "ports: [$bterm getName] still has no buffer"
        }
        [$bterm getNet] setDoNotTouch 1
        incr count
    }
    puts "ports: $count ports buffered at their pins, $added of them by insert_buffer"
}

# Move each port buffer onto its pin, inside the core
proc place_port_buffers {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    foreach bterm [buffered_ports] {
        set buffer [port_buffer $bterm]
        set master [$buffer getMaster]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], ([$box xMin] + [$box xMax]) / 2))}]
        set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], ([$box yMin] + [$box yMax]) / 2))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
}

# Return the name of the net that a buffered input drives
proc port_load_net {name} {
    set buffer [port_buffer [[ord::get_db_block] findBTerm $name]]
    return [[[$buffer findITerm Y] getNet] getName]
}

# Join every supply pin to its net
proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
}

# Keep repair away from the kit's weak cells, flops without a scan twin and new clock gates
proc set_repair_dont_use {} {
    set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4* */DFFL* */SDFL* */DHL* */DLL* */ICG* */SDF* */DFF*}]
}

# Report setup slack for each clock
proc report_clock_slack {stage} {
    global out_dir
    set report $out_dir/$stage.timing.rpt
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $report
    foreach clock {clk_core clk_sched} {
        set paths [find_timing_paths -path_delay max -group_path_count 1 -path_group $clock]
        set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
        puts "timing: $stage $clock worst setup slack $slack ps"
    }
    report_tns -digits 1
    report_wns -digits 1
}

# Stop when SLVT cells pass their share of the standard cells
proc check_slvt_share {} {
    global slvt_share_max
    set total 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
        incr total
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    set share [expr {double($slvt) / $total}]
    puts [format "cells: %d standard cells, %d SLVT (%.1f%%)" $total $slvt [expr {100 * $share}]]
    if {$share > $slvt_share_max} {
        utl::error FLW 50 "cells: SLVT share above [expr {100 * $slvt_share_max}]%"
    }
}

# Print the placed figures
proc report_figures {stage} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set cells 0
    set cell_area 0.0
    set all_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
        set all_area [expr {$all_area + $area}]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
        if {[$master getType] eq "CORE_SPACER"} {
            set all_area [expr {$all_area - $area}]
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
    puts [format "figure: %s cells %d" $stage $cells]
    puts [format "figure: %s cell_area_um2 %.0f" $stage $cell_area]
    puts [format "figure: %s utilization_pct %.1f" $stage [expr {100 * $all_area / $core_area}]]
}

# Stop on a supply pin without a net
proc check_supplies {} {
    set unconnected 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "grid: [$inst getName]/[[$iterm getMTerm] getName] has no net"
                incr unconnected
            }
        }
    }
    if {$unconnected} {
        utl::error FLW 30 "grid: $unconnected supply pins unconnected"
    }
    puts "grid: every supply pin connected"
}

