# Qeshm-UBD routed ECO procedures

# Threads for every ECO session
set eco_thread_count 8
set_thread_count $eco_thread_count
set eco_step_start [clock seconds]

# SDC of the ECO, which may differ from the flow's own (revision B reads its functional mode's)
set eco_sdc [expr {[info exists ::env(ECO_SDC)] ? $::env(ECO_SDC) : "constraints/qeshm_ubd_flow.sdc"}]

# Read an SDC over the constraints already loaded
# OpenSTA adds each SDC to what was read before, so the scan controls' case analysis, which only a mode's
# SDC sets, is cleared first.
proc read_eco_constraints {sdc} {
    unset_case_analysis [get_ports {scan_mode scan_en}]
    read_constraints $sdc
}

# Run one of the ECO's sessions in an OpenROAD of its own; with capture 1, return what it printed
# A session that dies by a signal, or is still running after ECO_SESSION_LIMIT seconds (45 minutes, about
# three times the longest session seen, a detailed route of 933 s), is run once more. Every session reads its
# files whole and writes its outputs anew, so a second run starts from the same files. In B2, the splice
# session aborted in its exit handlers ("double free or corruption") after it had written its results, and
# then hung in its abort handler; six runs of that session on the same files ended cleanly. A session that
# ends with an error is not run again, and a second death stops the stage (FLW-0097).
proc eco_session {capture args} {
    set limit [expr {[info exists ::env(ECO_SESSION_LIMIT)] ? $::env(ECO_SESSION_LIMIT) : 2700}]
    set command [list timeout -k 30 $limit {*}$args]
    for {set try 1} {1} {incr try} {
        if {$capture} {
            set failed [catch {exec {*}$command 2>@ stderr} result options]
        } else {
            set failed [catch {exec {*}$command >@ stdout 2>@ stderr} result options]
        }
        if {!$failed} {
            return $result
        }
        set code [dict get $options -errorcode]
        set died [expr {[lindex $code 0] eq "CHILDKILLED" || ([lindex $code 0] eq "CHILDSTATUS" && [lindex $code 2] in {124 137})}]
        if {!$died} {
            return -options $options $result
        }
        if {$try >= 2} {
            utl::error FLW 97 "eco: session [lindex $args end] died twice ($code)"
        }
        puts "eco: session [lindex $args end] died ($code) and is run once more"
    }
}

# Wire decoders and encoders are made with odb::new_* and freed with odb::delete_*. The class form
# (odb::dbWireDecoder) also makes a Tcl command that owns the object; odb::delete_* frees the object and leaves
# that command, and when a later object is given the same address, Tcl replaces the command and its deleter
# frees the new object, so the next delete frees it twice. This aborted revision B's routed ECO twice
# ("double free or corruption": B2 at its exit, R21 after its third round); tests/cases/swig_owned_delete.tcl
# shows the abort, and make check-flow-guards stops on the class form in any flow or check script.

# Write one line per routed net: its name, two checksums of its wire shapes and the shape count.
# The shapes are sorted first, so that the same wiring written in another order reads the same. The
# decoder's patch rectangle is out of reach from Tcl, so patch sizes come from the raw wire data.
proc write_wire_digests {file_name} {
    set stream [open $file_name w]
    set decoder [odb::new_dbWireDecoder]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set shapes {}
        set layer ""
        set x 0
        set y 0
        set patches 0
        $decoder begin $wire
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            switch $op {
                0 - 1 - 2 - 3 {
                    set layer [[$decoder getLayer] getName]
                }
                4 {
                    lassign [$decoder getPoint] x y
                    lappend shapes "$layer $x $y"
                }
                5 {
                    lassign [$decoder getPoint_ext] x y extension
                    lappend shapes "$layer $x $y $extension"
                }
                6 {
                    lappend shapes "via [[$decoder getVia] getName] $x $y"
                    set layer [[$decoder getLayer] getName]
                }
                7 {
                    lappend shapes "via [[$decoder getTechVia] getName] $x $y"
                    set layer [[$decoder getLayer] getName]
                }
                8 {
                    lappend shapes "rect $layer $x $y"
                    set patches 1
                }
            }
        }
        if {$patches} {
            for {set index 0} {$index < [$wire length]} {incr index} {
                if {([$wire getOpcode $index] & 31) == 14} {
                    set size {}
                    for {set k 0} {$k < 4} {incr k} {
                        lappend size [$wire getData [expr {$index + $k}]]
                    }
                    lappend shapes "patch $size"
                }
            }
        }
        set text [join [lsort $shapes] \n]
        puts $stream [list [$net getName] [format %08x [zlib crc32 $text]] [format %08x [zlib adler32 $text]] [llength $shapes]]
    }
    odb::delete_dbWireDecoder $decoder
    close $stream
}

# Read a digest file into a dict of net name to digest
proc read_wire_digests {file_name} {
    set digests {}
    set stream [open $file_name]
    while {[gets $stream line] >= 0} {
        dict set digests [lindex $line 0] [lrange $line 1 end]
    }
    close $stream
    return $digests
}

# Report the worst setup and hold slack at each corner
proc report_corner_slack {stage} {
    foreach corner {slow fast} {
        foreach {kind delay} {setup max hold min} {
            set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
            set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
            puts "timing: $stage $corner worst $kind slack $slack ps"
        }
    }
}

# Count the nets whose wiring differs between two digest files, leaving out the given nets
proc count_changed_wires {before_file after_file skipped} {
    set before [read_wire_digests $before_file]
    set after [read_wire_digests $after_file]
    set changed {}
    dict for {name digest} $before {
        if {[dict exists $skipped $name]} continue
        if {![dict exists $after $name] || [dict get $after $name] ne $digest} {
            lappend changed $name
        }
    }
    dict for {name digest} $after {
        if {![dict exists $skipped $name] && ![dict exists $before $name]} {
            lappend changed $name
        }
    }
    return $changed
}

# Print the time since the last step
proc report_step_time {step} {
    global eco_step_start
    set now [clock seconds]
    puts "eco: $step took [expr {$now - $eco_step_start}] s"
    set eco_step_start $now
}

# Patch rectangles of a wire in decoding order, from the raw wire data
proc wire_patches {wire} {
    set patches {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 31) == 14} {
            set size {}
            for {set k 0} {$k < 4} {incr k} {
                lappend size [$wire getData [expr {$index + $k}]]
            }
            lappend patches $size
        }
    }
    return $patches
}

# Write the wiring of the named nets as plain steps that read_net_routes replays
proc write_net_routes {file_name names} {
    set block [ord::get_db_block]
    set stream [open $file_name w]
    set decoder [odb::new_dbWireDecoder]
    foreach name $names {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            utl::error FLW 90 "eco: net $name has no wire after routing"
        }
        set lines [list [list net $name]]
        set patches [wire_patches $wire]
        $decoder begin $wire
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            switch $op {
                0 { lappend lines "path [[$decoder getLayer] getName] [$decoder getWireType]" }
                4 { lappend lines "point [$decoder getPoint]" }
                5 { lappend lines "point [$decoder getPoint_ext]" }
                7 { lappend lines "via [[$decoder getTechVia] getName]" }
                8 {
                    lappend lines "rect [lindex $patches 0]"
                    set patches [lrange $patches 1 end]
                }
                9 - 10 {}
                11 {
                    # A non-default rule, such as the clock tree's wider spacing, follows its path step
                    if {![string match "path *" [lindex $lines end]]} {
                        utl::error FLW 92 "eco: net $name has a wire rule that does not follow a path step"
                    }
                    lset lines end "[lindex $lines end] [[[$decoder getRule] getNonDefaultRule] getName]"
                }
                default { utl::error FLW 91 "eco: net $name has wire step $op, which the splice does not carry" }
            }
        }
        puts $stream [join $lines \n]
    }
    odb::delete_dbWireDecoder $decoder
    close $stream
}

# Replace the wiring of each net in the file with the steps written by write_net_routes
proc read_net_routes {file_name} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set encoder [odb::new_dbWireEncoder]
    set stream [open $file_name]
    set count 0
    set open 0
    while {[gets $stream line] >= 0} {
        set values [lrange $line 1 end]
        switch [lindex $line 0] {
            net {
                if {$open} { $encoder end }
                set net [$block findNet [lindex $values 0]]
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
                $encoder begin [odb::dbWire_create $net]
                set open 1
                incr count
            }
            path {
                set layer [$tech findLayer [lindex $values 0]]
                if {[llength $values] == 2} {
                    $encoder newPath $layer [lindex $values 1]
                } else {
                    set rule [$block findNonDefaultRule [lindex $values 2]]
                    if {$rule eq "NULL"} {
                        set rule [$tech findNonDefaultRule [lindex $values 2]]
                    }
                    if {$rule eq "NULL" || [set layer_rule [$rule getLayerRule $layer]] eq "NULL"} {
                        utl::error FLW 93 "eco: no rule [lindex $values 2] on [lindex $values 0] for a spliced path"
                    }
                    $encoder newPath $layer [lindex $values 1] $layer_rule
                }
            }
            point { $encoder addPoint {*}$values }
            via { $encoder addTechVia [$tech findVia [lindex $values 0]] }
            rect { $encoder addRect {*}$values }
        }
    }
    if {$open} { $encoder end }
    close $stream
    odb::delete_dbWireEncoder $encoder
    return $count
}

# Write a copy of the kit's technology LEF for the ECO's routing sessions and return its path
# The detailed router does not check corner spacing against a special net's shapes, so R19's routed ECO
# left 151 corner-to-corner spacings between rerouted and held nets. In this copy the spacing tables of
# M2 to M5 ask for the corner spacing (20 nm on M2 and M3, 40 nm on M4 and M5) wherever two shapes run
# beside each other for less than 1 nm, which the router checks against every shape, held ones too. The
# routed result is only ever checked against the kit's own file.
proc write_eco_route_tech {file_name} {
    global tech_lef
    set stream [open $tech_lef]
    set text [read $stream]
    close $stream
    set layer ""
    set lines {}
    set replaced 0
    foreach line [split $text \n] {
        regexp {^LAYER (\S+)} $line -> layer
        if {$layer in {M2 M3} && [regexp {^\s*SPACING 0\.018 ;} $line]} {
            lappend lines " SPACINGTABLE" " PARALLELRUNLENGTH 0.0 0.001" " WIDTH 0.0 0.020 0.018 ;"
            incr replaced
            continue
        }
        if {$layer in {M4 M5}} {
            if {[regexp {^\s*PARALLELRUNLENGTH 0\.0\s*$} $line]} {
                lappend lines " PARALLELRUNLENGTH 0.0 0.001"
                incr replaced
                continue
            }
            if {[regexp {^\s*WIDTH 0\.0 0\.024\s*$} $line]} {
                lappend lines " WIDTH 0.0 0.040 0.024"
                incr replaced
                continue
            }
            if {[regexp {^\s*WIDTH 0\.025 0\.072 ;} $line]} {
                lappend lines " WIDTH 0.025 0.072 0.072 ;"
                incr replaced
                continue
            }
        }
        lappend lines $line
    }
    if {$replaced != 8} {
        utl::error FLW 94 "eco: the technology LEF's spacing rules of M2 to M5 were not found as expected"
    }
    set stream [open $file_name w]
    puts -nonewline $stream [join $lines \n]
    close $stream
    return $file_name
}

# Turn a routed net into a special net with the same shapes, so that the detailed router keeps them as
# fixed shapes. Its own wire is destroyed, so this is done only in a session that writes the held DEF.
# A special net carries no non-default rule, so a clock net's double spacing would be lost and touched
# nets were routed at single spacing beside the clock trunks. Each of its segments on M3 and above is
# therefore held a second time, widened on every side by the rule's spacing less the layer's own. M1 and
# M2 are left as they are, since the clock pins there already sit at single spacing from their neighbours.
# With a filter, only the boxes for which that command returns true are held.
proc hold_net {net decoder {filter ""}} {
    set wire [$net getWire]
    set patches [wire_patches $wire]
    set swire [odb::dbSWire_create $net ROUTED]
    set net_rule [$net getNonDefaultRule]
    set layer NULL
    set rule NULL
    set width 0
    set started 0
    set x 0
    set y 0
    set extension 0
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch $op {
            0 - 1 - 2 - 3 {
                set layer [$decoder getLayer]
                set width [wire_width $layer $rule]
                set started [expr {$op == 1 || $op == 2}]
            }
            11 {
                set rule [[$decoder getRule] getNonDefaultRule]
                set width [wire_width $layer $rule]
            }
            4 - 5 {
                if {$op == 4} {
                    lassign [$decoder getPoint] next_x next_y
                    set next_extension [expr {$width / 2}]
                } else {
                    lassign [$decoder getPoint_ext] next_x next_y next_extension
                }
                if {$started && ($filter eq "" || [{*}$filter $x $y $next_x $next_y])} {
                    add_segment_box $swire $layer $width $x $y $extension $next_x $next_y $next_extension
                    set bloat [rule_spacing_excess $layer $net_rule]
                    if {$bloat > 0} {
                        add_segment_box $swire $layer [expr {$width + 2 * $bloat}] $x $y [expr {$extension + $bloat}] \
                            $next_x $next_y [expr {$next_extension + $bloat}]
                    }
                }
                set x $next_x
                set y $next_y
                set extension $next_extension
                set started 1
            }
            6 - 7 {
                set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
                if {$filter eq "" || [{*}$filter $x $y $x $y]} {
                    odb::dbSBox_create $swire $via $x $y NONE
                }
                set layer [$decoder getLayer]
                set width [wire_width $layer $rule]
                set extension [expr {$width / 2}]
            }
            8 {
                lassign [lindex $patches 0] x1 y1 x2 y2
                set patches [lrange $patches 1 end]
                if {$filter eq "" || [{*}$filter $x $y $x $y]} {
                    odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] NONE
                }
            }
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
}

# Named nets with M1 or M2 wiring or a V1 or V2 via over one of the boxes, each given as {x1 y1 x2 y2
# label}. Returns a dict of net name to the label of the first box hit.
proc nets_over_boxes {names boxes} {
    set block [ord::get_db_block]
    set bin [$block getDbUnitsPerMicron]
    array set bins {}
    foreach outline $boxes {
        lassign $outline x1 y1 x2 y2
        for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
            for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
                lappend bins($i,$j) $outline
            }
        }
    }

    # Test each M1 and M2 segment, patch and via of the nets against the boxes
    set found {}
    set decoder [odb::new_dbWireDecoder]
    foreach net_name $names {
        set wire [[$block findNet $net_name] getWire]
        if {$wire eq "NULL"} continue
        set patches [wire_patches $wire]
        set shapes {}
        set level 0
        set width 0
        set started 0
        set x 0
        set y 0
        $decoder begin $wire
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            switch $op {
                0 - 1 - 2 - 3 {
                    set level [[$decoder getLayer] getRoutingLevel]
                    set width [[$decoder getLayer] getWidth]
                    set started [expr {$op == 1 || $op == 2}]
                }
                4 - 5 {
                    lassign [$decoder getPoint] next_x next_y
                    if {$started && $level <= 2} {
                        set half [expr {$width / 2}]
                        lappend shapes [list [expr {min($x, $next_x) - $half}] [expr {min($y, $next_y) - $half}] \
                            [expr {max($x, $next_x) + $half}] [expr {max($y, $next_y) + $half}]]
                    }
                    set x $next_x
                    set y $next_y
                    set started 1
                }
                6 - 7 {
                    set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
                    if {[[$via getBottomLayer] getRoutingLevel] <= 2} {
                        set via_box [$via getBBox]
                        lappend shapes [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
                    }
                    set level [[$decoder getLayer] getRoutingLevel]
                    set width [[$decoder getLayer] getWidth]
                }
                8 {
                    lassign [lindex $patches 0] patch_x1 patch_y1 patch_x2 patch_y2
                    set patches [lrange $patches 1 end]
                    if {$level <= 2} {
                        lappend shapes [list [expr {$x + $patch_x1}] [expr {$y + $patch_y1}] \
                            [expr {$x + $patch_x2}] [expr {$y + $patch_y2}]]
                    }
                }
            }
        }
        foreach box $shapes {
            lassign $box x1 y1 x2 y2
            set hit ""
            for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin && $hit eq ""} {incr i} {
                for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin && $hit eq ""} {incr j} {
                    if {![info exists bins($i,$j)]} continue
                    foreach outline $bins($i,$j) {
                        lassign $outline a b c d label
                        if {$x1 < $c && $x2 > $a && $y1 < $d && $y2 > $b} {
                            set hit $label
                            break
                        }
                    }
                }
            }
            if {$hit ne ""} {
                dict set found $net_name $hit
                break
            }
        }
    }
    odb::delete_dbWireDecoder $decoder
    return $found
}

# Spacing that a non-default rule adds to a layer's own on M3 and above, zero without a rule
proc rule_spacing_excess {layer rule} {
    if {$rule eq "NULL" || [$layer getRoutingLevel] < 3} {
        return 0
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
        return 0
    }
    return [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
}

# Width of a wire on a layer, under a non-default rule where it has one
proc wire_width {layer rule} {
    if {$rule ne "NULL"} {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
            return [$layer_rule getWidth]
        }
    }
    return [$layer getWidth]
}

# Add the box of one wire segment, with each end extended by its own extension
proc add_segment_box {swire layer width x1 y1 extension1 x2 y2 extension2} {
    set half [expr {$width / 2}]
    if {$y1 == $y2} {
        if {$x1 > $x2} {
            lassign [list $x2 $extension2 $x1 $extension1] x1 extension1 x2 extension2
        }
        odb::dbSBox_create $swire $layer [expr {$x1 - $extension1}] [expr {$y1 - $half}] \
            [expr {$x2 + $extension2}] [expr {$y1 + $half}] NONE
    } else {
        if {$y1 > $y2} {
            lassign [list $y2 $extension2 $y1 $extension1] y1 extension1 y2 extension2
        }
        odb::dbSBox_create $swire $layer [expr {$x1 - $half}] [expr {$y1 - $extension1}] \
            [expr {$x1 + $half}] [expr {$y2 + $extension2}] NONE
    }
}
