# Qeshm-UBD fan-out trees

# Split a list of {x y payload} items into parts of near-equal count by cuts across the longer side
proc split_by_location {items parts} {
    if {$parts <= 1 || [llength $items] <= 1} {
        return [list $items]
    }
    set xs [lsort -real [lmap item $items {lindex $item 0}]]
    set ys [lsort -real [lmap item $items {lindex $item 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -real -index $axis $items]
    set first_parts [expr {$parts / 2}]
    set cut [expr {round(double([llength $items]) * $first_parts / $parts)}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
        [split_by_location [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
}

# Name prefix of the tree on a net
proc tree_prefix {net} {
    regsub -all {[^A-Za-z0-9_]} [string trim [$net getName] _] _ name
    if {[string is digit [string index $name 0]]} {
        set name net$name
    }
    return ${name}_tree
}

# Signal nets with at least min_loads cell loads, leaving out ports and clock nets
proc high_fanout_nets {min_loads} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
        set loads 0
        set clock 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            if {[string match -nocase clk [[$iterm getMTerm] getName]]} {
                set clock 1
            }
        }
        if {$loads >= $min_loads && !$clock} {
            lappend found $net
        }
    }
    return $found
}

# Drive the loads of a net through a tree of buffers built by location: leaves of at most leaf_size
# loads, and branches of at most branch_size buffers up to one root on the net itself. The placer's
# timing-driven buffering and repair string an unbuffered net of this size into a chain of buffers, one
# behind the other, so hold marks nets dont_touch: all of them, the leaves only, or none.
proc build_fanout_tree {net leaf_size branch_size leaf_master branch_master hold} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set prefix [tree_prefix $net]

    # Collect the loads at their cells' centres
    set items {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend items [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    set load_count [llength $items]

    # Build one level at a time, each buffer at the centre of the loads it takes over
    set held_nets {}
    if {$hold eq "all"} {
        lappend held_nets $net
    }
    set level 0
    set size $leaf_size
    set master [$db findMaster $leaf_master]
    set buffers 0
    while {1} {
        set parts [expr {int(ceil(double([llength $items]) / $size))}]
        set next_items {}
        set index 0
        foreach group [split_by_location $items $parts] {
            set name ${prefix}_${level}_$index
            set buffer [odb::dbInst_create $block $master ${name}_buffer]
            set tree_net [odb::dbNet_create $block $name]
            if {$hold eq "all" || ($hold eq "leaves" && $level == 0)} {
                lappend held_nets $tree_net
            }
            [$buffer findITerm Y] connect $tree_net
            [$buffer findITerm A] connect $net
            set x 0
            set y 0
            foreach item $group {
                set iterm [lindex $item 2]
                $iterm disconnect
                $iterm connect $tree_net
                incr x [lindex $item 0]
                incr y [lindex $item 1]
            }
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]
            $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $buffer setPlacementStatus PLACED
            lappend next_items [list $x $y [$buffer findITerm A]]
            incr index
            incr buffers
        }
        set items $next_items
        if {$parts == 1} break
        incr level
        set size $branch_size
        set master [$db findMaster $branch_master]
    }

    # Keep repair off the held nets
    foreach held $held_nets {
        $held setDoNotTouch 1
    }
    return [list $load_count $buffers [expr {$level + 1}]]
}

# Take out a tree that build_fanout_tree made, and join its loads to the net again
proc remove_fanout_tree {net} {
    set block [ord::get_db_block]
    set prefix [tree_prefix $net]
    set loads {}
    set tree_nets {}
    foreach candidate [$block getNets] {
        if {![string match ${prefix}_* [$candidate getName]]} continue
        lappend tree_nets $candidate
        if {[string match ${prefix}_0_* [$candidate getName]]} {
            foreach iterm [$candidate getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
        }
    }

    # Release the nets, since odb refuses to disconnect a pin from a dont_touch net
    $net setDoNotTouch 0
    foreach tree_net $tree_nets {
        $tree_net setDoNotTouch 0
    }
    foreach inst [$block getInsts] {
        if {[string match ${prefix}_*_buffer [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    foreach tree_net $tree_nets {
        foreach iterm [$tree_net getITerms] {
            $iterm disconnect
        }
        odb::dbNet_destroy $tree_net
    }
    foreach iterm $loads {
        $iterm connect $net
    }
}

# Build a tree on each of the named nets and report the totals
proc build_fanout_trees {net_names leaf_size branch_size leaf_master branch_master hold} {
    set block [ord::get_db_block]
    set loads 0
    set buffers 0
    foreach name $net_names {
        lassign [build_fanout_tree [$block findNet $name] $leaf_size $branch_size $leaf_master $branch_master \
            $hold] net_loads net_buffers levels
        incr loads $net_loads
        incr buffers $net_buffers
        if {$net_loads > 1000} {
            puts "fanout: $name drives $net_loads loads through $levels levels, $net_buffers buffers"
        }
    }
    puts "fanout: [llength $net_names] nets, $loads loads, $buffers tree buffers, $hold held"
}

# Take out the trees on the named nets
proc remove_fanout_trees {net_names} {
    set block [ord::get_db_block]
    foreach name $net_names {
        remove_fanout_tree [$block findNet $name]
    }
    puts "fanout: trees on [llength $net_names] nets removed"
}
