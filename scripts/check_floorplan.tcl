# Qeshm-UBD floorplan and scan check
source flow/settings.tcl
source flow/scan_chains.tcl

set failures 0
proc verdict {name problems} {
    global failures
    if {[llength $problems]} {
        incr failures
        puts "check_floorplan: FAIL $name"
        foreach problem [lrange $problems 0 9] {
            puts "    $problem"
        }
        if {[llength $problems] > 10} {
            puts "    and [expr {[llength $problems] - 10}] more"
        }
    } else {
        puts "check_floorplan: pass $name"
    }
}

# Read the placed design
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "check_floorplan: FAIL no database to check"
    exit 1
}
puts "check_floorplan: reading $::env(CHECK_DB)"
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macro_masters} {
        lappend macros $inst
    }
}

# Break the design on purpose when a test case asks for it
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "check_floorplan: applying $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

# Check utilization against the target. Layout only adds cells after global placement, so the placed
# design must lie under the target, and no more than the outline's growth allowance below it.
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {$area / ([$core dx] * double([$core dy]))}]
set problems {}
if {$utilization < $target_utilization - 0.06 || $utilization > $target_utilization} {
    lappend problems [format "utilization %.1f%% is outside %.0f%% to %.0f%%" [expr {100 * $utilization}] \
        [expr {100 * ($target_utilization - 0.06)}] [expr {100 * $target_utilization}]]
}
set aspect [expr {double([$core dx]) / [$core dy]}]
if {$aspect > $max_aspect || $aspect < 1.0 / $max_aspect} {
    lappend problems [format "core aspect %.2f is not near square" $aspect]
}
verdict [format "utilization %.1f%%, aspect %.2f" [expr {100 * $utilization}] $aspect] $problems

# Check macro orientation and region by use
set problems {}
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set spans {}
foreach inst $macros {
    set box [$inst getBBox]
    set master [[$inst getMaster] getName]
    set orient [$inst getOrient]
    set name [$inst getName]
    set north [expr {[$box yMax] > $middle_y}]
    set flush [expr {$north ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
    if {$flush >= round($row_height * $dbu)} {
        lappend problems "$name is not flush with the [expr {$north ? "north" : "south"}] edge"
    }
    if {$master eq "fakeram_256x128"} {
        if {$orient ne "R0" || [$core xMax] - [$box xMax] >= round($site_width * $dbu)} {
            lappend problems "$name ($orient) is not in an east corner facing west"
        }
    } elseif {$orient ni {MY R0}} {
        lappend problems "$name has orientation $orient"
    }
    dict lappend spans $master [list [$box xMin] [$box xMax]]
}

# Hold the groups in their order from west to east: grant, context, leftover, sequence
set order {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256 fakeram_256x128}
for {set index 1} {$index < [llength $order]} {incr index} {
    set west [lindex $order [expr {$index - 1}]]
    set east [lindex $order $index]
    set west_right [tcl::mathfunc::max {*}[lmap span [dict get $spans $west] {lindex $span 1}]]
    set east_left [tcl::mathfunc::min {*}[lmap span [dict get $spans $east] {lindex $span 0}]]
    if {$west_right > $east_left} {
        lappend problems "$west macros reach past the $east macros"
    }
}
foreach master {fakeram_256x64 fakeram7_64x256} {
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne $master || [$inst getOrient] ne "MY"} continue
        set box [$inst getBBox]
        set partner ""
        foreach other $macros {
            set with [$other getBBox]
            if {[[$other getMaster] getName] eq $master && [$other getOrient] eq "R0" && [$with yMin] == [$box yMin]
                    && [$with xMin] > [$box xMax] && [$with xMin] - [$box xMax] < 20 * $dbu} {
                set partner $other
            }
        }
        if {$partner eq ""} {
            lappend problems "[$inst getName] has no R0 partner facing it across a channel"
        }
    }
}
verdict "macro orientation and regions" $problems

# Check the keep-outs: no cell on a macro's rim, and a soft blockage over each pin channel
set problems {}
set keepout [expr {round($macro_keepout * $dbu)}]
set site [expr {round($site_width * $dbu)}]
set row [expr {round($row_height * $dbu)}]
set legal 1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {([$box xMin] - [$core xMin]) % $site || ([$box yMin] - [$core yMin]) % $row} {
        set legal 0
        break
    }
}
set shapes {}
foreach row_object [$block getRows] {
    lappend shapes [list "row [$row_object getName]" [$row_object getBBox]]
}
if {$legal} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            lappend shapes [list [$inst getName] [$inst getBBox]]
        }
    }
} else {
    puts "check_floorplan: cells are not legalized yet, so only rows are held to the keep-outs"
}
foreach shape $shapes {
    lassign $shape name box
    foreach macro $macros {
        set rim [$macro getBBox]
        if {[$box xMin] < [$rim xMax] + $keepout && [$rim xMin] - $keepout < [$box xMax] \
                && [$box yMin] < [$rim yMax] + $keepout && [$rim yMin] - $keepout < [$box yMax]} {
            lappend problems "$name lies within the keep-out of [$macro getName]"
        }
    }
}
set channels 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr channels
    }
}
if {$channels < [llength $macros]} {
    lappend problems "$channels soft blockages hold the pin channels of [llength $macros] macros"
}
verdict "keep-outs and pin channels" $problems

# Check that each port is on its edge and layer
set problems {}
set west_band {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] == [$core xMin]} {
        lappend west_band [expr {[$box yMax] > $middle_y ? [$box yMin] : [$box yMax]}]
    }
}
set east_band {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set box [$inst getBBox]
        lappend east_band [expr {[$box yMax] > $middle_y ? [$box yMin] : [$box yMax]}]
    }
}
set west_band [lsort -integer $west_band]
set east_band [lsort -integer $east_band]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match VDD* $name] || [string match VSS* $name]} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend problems "$name has no pin"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[string match cw_* $name]} {
        set edge west
        set ok [expr {[$box xMin] == [$die xMin] && $layer in $edge_pin_layers \
            && $y > [lindex $west_band 0] && $y < [lindex $west_band end]}]
    } elseif {[string match burst_* $name]} {
        set edge east
        set ok [expr {[$box xMax] == [$die xMax] && $layer in $edge_pin_layers \
            && $y > [lindex $east_band 0] && $y < [lindex $east_band end]}]
    } else {
        set edge south
        set ok [expr {[$box yMin] == [$die yMin] && $layer eq $south_pin_layer}]
    }
    if {!$ok} {
        lappend problems "$name is not on the $edge edge band ($layer at [expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
    }
}
verdict "port edges and layers" $problems

# Check the M7 reservation: an obstruction over every third track across the whole die
set problems {}
set reserved {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M7"} continue
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
        lappend problems "M7 obstruction at [$box xMin] does not span the die"
    }
    lappend reserved [expr {([$box xMin] + [$box xMax]) / 2}]
}
set period [expr {round(3 * $m7_pitch * $dbu)}]
set first [expr {round($m7_offset * $dbu)}]
set expected 0
for {set x $first} {$x < [$die xMax]} {incr x $period} {
    incr expected
    if {$x ni $reserved} {
        lappend problems "M7 track at [expr {$x / double($dbu)}] um is not reserved"
    }
}
verdict "M7 reservation, [llength $reserved] of $expected tracks" $problems

# Check the routing layers: no signal wire or pin above M7, and no supply wire on a reserved track
set problems {}
set top_routing [[$tech findLayer M7] getRoutingLevel]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
                foreach x $reserved {
                    if {[$wire xMin] < $x && $x < [$wire xMax]} {
                        lappend problems "[$net getName] strap at [$wire xMin] covers a reserved M7 track"
                    }
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::new_dbWireDecoder]
        $decoder begin $wire
        while {1} {
            set opcode [$decoder next]
            if {$opcode == $odb::dbWireDecoder_END_DECODE} break
            if {$opcode ni [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                    $odb::dbWireDecoder_VWIRE]} continue
            set layer [$decoder getLayer]
            if {[$layer getRoutingLevel] > $top_routing} {
                lappend problems "[$net getName] is routed on [$layer getName]"
                break
            }
        }
        odb::delete_dbWireDecoder $decoder
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$bterm getSigType] ni {POWER GROUND} && [[$box getTechLayer] getRoutingLevel] > $top_routing} {
                lappend problems "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
            }
        }
    }
}
verdict "routing layers M1 to M7" $problems

# Check the scan chains: count, one clock each, balance, and no chain ending on a synchronizer's first stage
proc buffered_nets {net} {
    set nets [list $net]
    set index 0
    while {$index < [llength $nets] && $index < 64} {
        foreach term [[lindex $nets $index] getITerms] {
            set inst [$term getInst]
            if {[$term isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
        incr index
    }
    return $nets
}
proc next_in_chain {net} {
    foreach current [buffered_nets $net] {
        foreach term [$current getITerms] {
            if {[[$term getMTerm] getName] eq "SI"} {
                return [$term getInst]
            }
        }
    }
    return ""
}
set problems {}
array set clock_of {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set clock_of([$inst getName]) [clock_root [$inst findITerm CLK]]
    }
}
set chain_count [expr {$scan_core_chains + $scan_sched_chains}]
set core_lengths {}
set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set expected_clock [expr {$chain < $scan_core_chains ? "clk_core" : "clk_sched"}]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
        lappend problems "chain $chain has no scan ports"
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set clocks {}
    set last ""
    while {1} {
        set next [next_in_chain $net]
        if {$next eq "" || $length > 100000} break
        incr length
        lappend clocks $clock_of([$next getName])
        set last $next
        set net [[$next findITerm QN] getNet]
    }
    incr stitched $length
    if {$last eq "" || [lsearch -exact [buffered_nets [[$last findITerm QN] getNet]] [$scan_out getNet]] < 0} {
        lappend problems "chain $chain does not reach scan_out\[$chain\]"
        continue
    }
    set other [lsearch -all -inline -not -exact $clocks $expected_clock]
    if {[llength $other]} {
        lappend problems "chain $chain mixes $expected_clock with [lsort -unique $other]"
    }
    foreach upstream [fanin_flops [[$last findITerm D] getNet] 2] {
        if {[info exists clock_of([$upstream getName])] && $clock_of([$upstream getName]) ne $clock_of([$last getName])} {
            lappend problems "chain $chain ends on a synchronizer's first stage [$last getName]"
        }
    }
    if {$chain < $scan_core_chains} {
        lappend core_lengths $length
    }
    puts "check_floorplan: chain $chain on $expected_clock, $length flops"
}
if {[llength $core_lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
    if {$spread > 2} {
        lappend problems "clk_core chains differ by $spread flops"
    }
}
if {$stitched != [array size clock_of]} {
    lappend problems "[expr {[array size clock_of] - $stitched}] scan flops are on no chain"
}
verdict "scan chains, $stitched flops in $chain_count chains" $problems

# Check that every data port has a buffer at its pin; the clock ports get theirs with the tree
set port_buffer_distance 10.0
set problems {}
set port_count 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk_core clk_sched}} continue
    set terms [$net getITerms]
    if {![llength $terms]} continue
    incr port_count
    if {[llength $terms] != 1 || ![string match BUF* [[[[lindex $terms 0] getInst] getMaster] getName]]} {
        lappend problems "[$bterm getName] joins [llength $terms] cell pins without a buffer"
        continue
    }
    set cell [[[lindex $terms 0] getInst] getBBox]
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set distance [expr {(abs(([$cell xMin] + [$cell xMax] - [$pin xMin] - [$pin xMax]) / 2.0) +
        abs(([$cell yMin] + [$cell yMax] - [$pin yMin] - [$pin yMax]) / 2.0)) / $dbu}]
    if {$distance > $port_buffer_distance} {
        lappend problems [format "%s has its buffer %.1f um from the pin" [$bterm getName] $distance]
    }
}
verdict "port buffers, $port_count ports" $problems

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
