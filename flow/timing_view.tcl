# Qeshm-UBD timing views
source [file dirname [info script]]/layout.tcl
if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
    set_thread_count $::env(THREADS)
}

# Timing tables of a Liberty file, keyed by pin, related pin, timing type and table
proc liberty_tables {path} {
    if {![file exists $path]} {
        utl::error FLW 70 "view: missing $path"
    }
    set stream [open $path]
    set tables {}
    set pin ""
    set related ""
    set type ""
    set table ""
    set index {}
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set related ""
        } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
        } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line -> table]} {
            set index {}
        } elseif {[regexp {index_1\("([^"]+)"\)} $line -> numbers]} {
            set index [split [string map {" " ""} $numbers] ,]
        } elseif {$table ne "" && [regexp {values\("([^"]+)"\)} $line -> numbers]} {
            dict set tables [list $pin $related $type $table] [list $index [split [string map {" " ""} $numbers] ,]]
            set table ""
        }
    }
    close $stream
    return $tables
}

# Value of a table at a load, linear between and beyond its points
proc table_value {table load} {
    lassign $table index values
    if {[llength $values] == 1} {
        return [lindex $values 0]
    }
    set at 1
    while {$at < [llength $index] - 1 && [lindex $index $at] < $load} {
        incr at
    }
    set x0 [lindex $index [expr {$at - 1}]]
    set x1 [lindex $index $at]
    set y0 [lindex $values [expr {$at - 1}]]
    set y1 [lindex $values $at]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Worst of the rise and fall tables of one arc
proc arc_value {tables pin related type load} {
    set kinds [expr {$type eq "rising_edge" ? {cell_rise cell_fall} : {rise_constraint fall_constraint}}]
    set found {}
    foreach kind $kinds {
        set key [list $pin $related $type $kind]
        if {[dict exists $tables $key]} {
            lappend found [table_value [dict get $tables $key] $load]
        }
    }
    if {![llength $found]} {
        return ""
    }
    return [tcl::mathfunc::max {*}$found]
}

# Compare two written views and stop unless every clock-to-output arc of the fast one is shorter
if {[info exists ::env(VIEW_FAST_LIB)]} {
    set fast [liberty_tables $::env(VIEW_FAST_LIB)]
    set slow [liberty_tables $::env(VIEW_SLOW_LIB)]
    set compared 0
    set faults {}
    set worst_ratio 0.0
    dict for {key table} $slow {
        lassign $key pin related type kind
        if {$type ne "rising_edge" || $kind ni {cell_rise cell_fall}} continue
        set load [lindex $table 0 0]
        if {![dict exists $fast $key]} {
            lappend faults "$pin from $related has no $kind arc in the fast view"
            continue
        }
        set slow_value [table_value $table $load]
        set fast_value [table_value [dict get $fast $key] $load]
        set worst_ratio [expr {max($worst_ratio, $fast_value / $slow_value)}]
        incr compared
        if {$fast_value >= $slow_value} {
            lappend faults [format "%s from %s %s %.1f ps fast, %.1f ps slow" $pin $related $kind $fast_value $slow_value]
        }
    }
    foreach fault [lrange $faults 0 9] {
        puts "view: $fault"
    }
    if {!$compared || [llength $faults]} {
        utl::error FLW 71 "view: [llength $faults] of $compared clock-to-output arcs are not shorter in\
            $::env(VIEW_FAST_LIB) than in $::env(VIEW_SLOW_LIB)"
    }
    puts [format "view: all %d clock-to-output arcs shorter at the fast corner, at most %.2f of the slow value" \
        $compared $worst_ratio]
    exit
}

# Read the corner's Liberty alone
# With several corners in one session, the fast view takes the slow corner's clock-to-output, so each view
# gets a session of its own.
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS typ TT fast FF} $corner]
foreach id {1111 1140 1212} {
    suppress_message STA $id
}
foreach vt {LVT RVT SLVT} {
    foreach name [list INVBUF_${vt}_${tag}_nldm_220122.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                      AO_${vt}_${tag}_nldm_211120.lib.gz OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$name
    }
}
foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
}

# Read the final database
set database $out_dir/final.odb
if {![file exists $database]} {
    utl::error FLW 72 "view: missing $database"
}
read_db $database

# Read the corner's extracted parasitics, and stop unless they cover every driven net
set spef_dir [expr {[info exists ::env(VIEW_SPEF_DIR)] ? $::env(VIEW_SPEF_DIR) : ""}]
set spef $spef_dir/$corner.spef
if {$spef_dir eq "" || ![file exists $spef]} {
    utl::error FLW 73 "view: missing $spef"
}
read_spef $spef
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    utl::error FLW 74 "view: no parasitic annotation report after reading $spef"
}

# Count the unannotated drivers that have a load
# Drivers without a load, such as the tree's dummy loads, unread inputs and unused macro outputs, have no
# wire to extract.
set loaded 0
foreach name [split $annotation "\n"] {
    set name [string trim $name]
    if {$name eq "" || [string match "Found *" $name]} continue
    set driver [get_pins -quiet $name]
    set net [expr {$driver ne "" ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet $name]}]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
        incr loaded
    }
}
if {$loaded || $partial} {
    utl::error FLW 74 "view: $spef leaves $loaded loaded drivers unannotated and $partial partly annotated"
}
puts "view: $corner parasitics from $spef, [expr {$unannotated - $loaded}] drivers without a load left out"

# Read the view constraints
# They are read after the parasitics, as in sign-off, so that the port delays count from the extracted clock
# arrival.
set ::clock_tree_built 1
read_constraints constraints/qeshm_ubd_view.sdc

# Write the model
set view [expr {[info exists ::env(VIEW_LIB)] ? $::env(VIEW_LIB) : "$out_dir/${top}_$corner.lib"}]
write_timing_model -library_name ${top}_$corner -cell_name $top $view.part

# Print the arcs of a few ports at their loads from the constraints
set tables [liberty_tables $view.part]
set report_ports {cw_tvalid cw_tlast cw_tready burst_tvalid burst_tlast burst_tready cfg_s_tvalid cfg_s_tready cfg_m_tvalid \
    cfg_m_tready}
foreach name $report_ports {
    set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $name] max]]
    foreach related {clk_core clk_sched} {
        foreach type {rising_edge setup_rising hold_rising} {
            set value [arc_value $tables $name $related $type $load]
            if {$value eq ""} continue
            set line [format "view: %s %-13s %-9s %-13s %7.1f ps" $corner $name $related $type $value]
            if {$type eq "rising_edge"} {
                append line [format " at %.0f fF" $load]
            }
            puts $line
        }
    }
}
file rename -force $view.part $view
puts "view: wrote $view"
