# Qeshm-UBD scan chain stitching

# The clock port that reaches a pin through clock gates and buffers
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set next [$inst findITerm A]
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

# The flops that drive a net through at most depth gates
proc fanin_flops {net depth} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[[$inst getMaster] isSequential]} {
            lappend found $inst
        } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend found {*}[fanin_flops [$input getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return [lsort -unique $found]
}

# The cells that a net reaches through at most depth gates, flops and macros included
proc fanout_cells {net depth} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || $depth == 0} {
            lappend found $inst
        } else {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend found {*}[fanout_cells [$output getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return [lsort -unique $found]
}

# Order a list of {x y unit} items into a U: up the west half, down the east half
proc serpentine {items} {
    set by_x [lsort -real -index 0 $items]
    set half [expr {[llength $by_x] / 2}]
    set rising [lsort -real -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
    set falling [lsort -real -decreasing -index 1 [lrange $by_x $half end]]
    return [concat $rising $falling]
}

# Split a list of {x y unit} items into strips of equal flop count, west to east
proc strips {items count} {
    set total 0
    foreach item $items {
        incr total [llength [lindex $item 2]]
    }
    set groups {}
    set group {}
    set filled 0
    set index 0
    foreach item [lsort -real -index 0 $items] {
        lappend group $item
        incr filled [llength [lindex $item 2]]
        if {$filled >= round(double($total) * ($index + 1) / $count) && $index < $count - 1} {
            lappend groups $group
            set group {}
            incr index
        }
    }
    lappend groups $group
    return $groups
}

# Stitch the scan chains by placement; returns {chain clock length} for each chain
proc stitch_scan_chains {core_chains sched_chains} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

    # Sort the scan flops by clock
    set flops {clk_core {} clk_sched {}}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set root [clock_root [$inst findITerm CLK]]
        if {![dict exists $flops $root]} {
            utl::error FLW 40 "scan: [$inst getName] is clocked by '$root', not by a clock port"
        }
        dict lappend flops $root $inst
        set clock_of([$inst getName]) $root
    }

    # Keep each synchronizer's first stage just ahead of its second, so that it feeds that flop alone
    array set paired {}
    set pairs 0
    foreach clock {clk_core clk_sched} {
        set units($clock) {}
        foreach inst [dict get $flops $clock] {
            set name [$inst getName]
            if {[info exists paired($name)]} continue
            set foreign 0
            foreach upstream [fanin_flops [[$inst findITerm D] getNet] 2] {
                if {[info exists clock_of([$upstream getName])] && $clock_of([$upstream getName]) ne $clock} {
                    set foreign 1
                }
            }
            set sinks [fanout_cells [[$inst findITerm QN] getNet] 2]
            set second [lindex $sinks 0]
            if {$foreign && [llength $sinks] == 1 && [info exists clock_of([$second getName])]
                    && $clock_of([$second getName]) eq $clock && ![info exists paired([$second getName])]} {
                set paired([$second getName]) 1
                set paired($name) 1
                lappend units($clock) [list $inst $second]
                incr pairs
            } else {
                lappend units($clock) [list $inst]
            }
        }
    }
    foreach clock {clk_core clk_sched} {
        set remaining {}
        foreach unit $units($clock) {
            if {[llength $unit] == 1 && [info exists paired([[lindex $unit 0] getName])]} continue
            lappend remaining $unit
        }
        set units($clock) $remaining
    }
    puts "scan: [llength [dict get $flops clk_core]] flops on clk_core, [llength [dict get $flops clk_sched]] on clk_sched, $pairs synchronizers kept in order"

    # Cut each clock's flops into strips and stitch each strip in a U from the south edge
    set chains {}
    set chain 0
    foreach {clock count} [list clk_core $core_chains clk_sched $sched_chains] {
        set items {}
        foreach unit $units($clock) {
            set box [[lindex $unit 0] getBBox]
            lappend items [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] $unit]
        }
        foreach strip [strips $items $count] {
            set scan_in [$block findBTerm "scan_in\[$chain\]"]
            set scan_out [$block findBTerm "scan_out\[$chain\]"]
            if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
                utl::error FLW 42 "scan: ports scan_in\[$chain\] and scan_out\[$chain\] are missing"
            }
            set net [$scan_in getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_in_$chain"]
                $scan_in connect $net
            }
            set length 0
            foreach item [serpentine $strip] {
                set unit [lindex $item 2]
                foreach inst $unit {
                    [$inst findITerm SI] connect $net
                    set net [[$inst findITerm QN] getNet]
                    if {$net eq "NULL"} {
                        set net [odb::dbNet_create $block "[$inst getName]_scan"]
                        [$inst findITerm QN] connect $net
                    }
                    incr length
                }
            }

            # Drive the scan output from the chain's last flop, and drop the RTL's tie
            set tie_net [$scan_out getNet]
            $scan_out disconnect
            $scan_out connect $net
            if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
                set loads 0
                foreach term [$tie_net getITerms] {
                    if {![$term isOutputSignal]} {
                        incr loads
                    }
                }
                if {!$loads} {
                    foreach term [$tie_net getITerms] {
                        odb::dbInst_destroy [$term getInst]
                    }
                    odb::dbNet_destroy $tie_net
                }
            }
            lappend chains [list $chain $clock $length]
            incr chain
        }
    }
    return $chains
}
