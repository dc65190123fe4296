# Flow guards against broken inputs
source flow/common.tcl

# Expect a guard to stop on a broken input
proc expect_stop {name script} {
    global failures
    if {[catch {uplevel #0 $script} message]} {
        puts "flow_guards: $name stopped as it must ($message)"
    } else {
        puts "flow_guards: FAIL $name passed a broken input"
        incr failures
    }
}
set failures 0
read_views
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# An SDC naming a port that does not exist
set sdc [file join $out_dir guard_unmatched.sdc]
set handle [open $sdc w]
puts $handle "create_clock -name clk_core -period 1000 \[get_ports clk_core\]"
puts $handle "set_input_delay 100 -clock clk_core \[get_ports cw_tdata_missing\]"
close $handle
expect_stop "unmatched SDC name" [list read_constraints $sdc]

# Constraints with a clock but no port delays
expect_stop "unconstrained endpoints" {check_constraints}

# A macro moved off the placement grid onto its neighbour
set macro [lindex [macro_instances] 0]
set box [$macro getBBox]
$macro setPlacementStatus PLACED
$macro setLocation [expr {[$box xMin] + 1001}] [$box yMin]
$macro setPlacementStatus FIRM
expect_stop "illegal macro" {check_macros}

# A cell whose supply pin has lost its net
foreach inst [$block getInsts] {
    set iterm [$inst findITerm VDD]
    if {$iterm ne "NULL"} {
        $iterm disconnect
        break
    }
}
expect_stop "unconnected supply pin" {check_supplies}

# A technology LEF whose M2 and M3 spacing the routed ECO's copy cannot find
source flow/eco_common.tcl
set kit_tech $tech_lef
set handle [open $kit_tech]
set text [read $handle]
close $handle
set tech_lef [file join $out_dir guard_tech.lef]
set handle [open $tech_lef w]
puts -nonewline $handle [regsub -all -line {^ SPACING 0\.018 ;} $text { SPACING 0.019 ;}]
close $handle
expect_stop "ECO routing LEF from changed rules" [list write_eco_route_tech [file join $out_dir guard_route_tech.lef]]
set tech_lef $kit_tech
write_eco_route_tech [file join $out_dir guard_route_tech.lef]
puts "flow_guards: the ECO routing LEF is written from the kit's own file"

# ECO sessions that die by a signal, outlast their limit or end with an error
set tries [file join $out_dir guard_session_tries]
file delete -force $tries
expect_stop "ECO session that aborts twice" {eco_session 0 sh -c "echo try >> $tries; kill -ABRT \$\$"}
if {[llength [split [string trim [read [set handle [open $tries]]]] \n]] != 2} {
    puts "flow_guards: FAIL the aborting session did not run exactly twice"
    incr failures
}
close $handle
file delete -force $tries
expect_stop "ECO session that ends with an error" {eco_session 0 sh -c "echo try >> $tries; exit 3"}
if {[llength [split [string trim [read [set handle [open $tries]]]] \n]] != 1} {
    puts "flow_guards: FAIL the session that ended with an error was run again"
    incr failures
}
close $handle
set ::env(ECO_SESSION_LIMIT) 1
expect_stop "ECO session past its limit" {eco_session 0 sleep 5}
unset ::env(ECO_SESSION_LIMIT)
file delete -force $tries
set printed [eco_session 1 sh -c "if \[ -f $tries \]; then echo second; else touch $tries; kill -ABRT \$\$; fi"]
if {$printed ne "second"} {
    puts "flow_guards: FAIL a session that aborted once and then ended cleanly gave '$printed'"
    incr failures
}
puts "flow_guards: an ECO session that aborted once was run again and ended cleanly"

# Revision B's ECO sessions under flow/retry_signal.sh: an abort twice, an error, a time-out and one abort
proc retry_tries {tries script} {
    file delete -force $tries
    set failed [catch {exec flow/retry_signal.sh {*}$script 2>@ stderr}]
    set count 0
    if {[file exists $tries]} {
        set handle [open $tries]
        set count [llength [split [string trim [read $handle]] \n]]
        close $handle
    }
    return [list $failed $count]
}
foreach {name script expected} [list \
    "session that aborts twice" [list 60 sh -c "echo try >> $tries; kill -ABRT \$\$"] {1 2} \
    "session that ends with an error" [list 60 sh -c "echo try >> $tries; exit 3"] {1 1} \
    "session past its limit" [list 1 sh -c "echo try >> $tries; sleep 5"] {1 2} \
    "session that aborts once" [list 60 sh -c "echo try >> $tries; if \[ \$(wc -l < $tries) -lt 2 \]; then kill -ABRT \$\$; fi"] {0 2}] {
    set result [retry_tries $tries $script]
    if {$result ne $expected} {
        puts "flow_guards: FAIL retry of a $name gave (failed, runs) $result, not $expected"
        incr failures
    } else {
        puts "flow_guards: retry of a $name gave (failed, runs) $result as it must"
    }
}

# Wire decoders and encoders in the class form, which owns the object, freed by odb::delete_*
# The class form's abort is shown in a session of its own, the flow's form ends cleanly, and a scan of the
# flow's and checks' scripts stops on the class form of any object that a script also frees by odb::delete_*.
proc owned_deletes {files} {
    set found {}
    foreach file_name $files {
        set handle [open $file_name]
        set text [read $handle]
        close $handle
        foreach {match class} [regexp -all -inline {odb::delete_(\w+)} $text] {
            if {[regexp "\\\[odb::$class\\\]" $text]} {
                lappend found "$file_name: $class"
            }
        }
    }
    if {[llength $found]} {
        utl::error FLW 99 "objects made in the class form and freed by odb::delete_: [join [lsort -unique $found] {, }]"
    }
}
set scripts [concat [glob flow/*.tcl] [glob scripts/*.tcl] [glob -nocomplain scripts/*/*.tcl]]
if {[catch {owned_deletes $scripts} message]} {
    puts "flow_guards: FAIL $message"
    incr failures
} else {
    puts "flow_guards: [llength $scripts] flow and check scripts free no object made in the class form"
}
expect_stop "decoder made in the class form and freed" [list owned_deletes tests/cases/swig_owned_delete.tcl]
foreach {case expected} {swig_owned_delete.tcl CHILDKILLED swig_new_delete.tcl clean} {
    if {[catch {exec openroad -exit -no_init tests/cases/$case 2>@1} result options]} {
        set ended [lindex [dict get $options -errorcode] 0]
        if {$ended eq "CHILDKILLED"} {
            set ended "CHILDKILLED [lindex [dict get $options -errorcode] 2]"
        }
    } else {
        set ended clean
    }
    if {[lindex $ended 0] ne $expected} {
        puts "flow_guards: FAIL $case ended $ended, not $expected"
        incr failures
    } else {
        puts "flow_guards: $case ended $ended as it must"
    }
}

# A slew report with a violator line that does not parse
source flow/eco_swaps.tcl
set report "u_one/A    110.00  120.00  -10.00 (VIOLATED)\nu_two/A 110.00 (VIOLATED)"
expect_stop "unparsed slew report line" [list slew_violators $report]

# A swap step that leaves the worst hold path faster than before: its cells taken to SLVT
set hold_sdc constraints/$::env(TOP)_func.sdc
set hold_before [mode_worst_holds [list $hold_sdc]]
if {[catch {check_swap_hold $hold_before 3} message]} {
    puts "flow_guards: FAIL the hold check stopped an unchanged database ($message)"
    incr failures
}
set path [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
set path_cells {}
foreach point [get_property $path points] {
    set inst [[get_property $point pin] instance]
    if {$inst ne "NULL" && $inst ne ""} {
        set name [get_full_name $inst]
        set db_inst [$block findInst $name]
        if {$db_inst eq "NULL"} {
            continue
        }
        set master [[$db_inst getMaster] getName]
        if {$name ni $path_cells && [regexp {^(\w+_ASAP7_75t_)(R|L)$} $master -> stem]} {
            lappend path_cells $name
            replace_cell $name ${stem}SL
        }
    }
}
puts "flow_guards: [llength $path_cells] cells of the worst hold path under $hold_sdc taken to SLVT"
if {![llength $path_cells]} {
    puts "flow_guards: FAIL the worst hold path has no cell with an SLVT twin"
    incr failures
}
expect_stop "swap that lowers the worst hold" [list check_swap_hold $hold_before 3]

# A standard cell moved after its place was noted
set before [instance_places]
puts "flow_guards: [llength [swaps_in_place $before]] swaps found on the unchanged database"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 216}] $y
        break
    }
}
expect_stop "cell moved in the swap step" [list swaps_in_place $before]

# A routed ECO's splice of a wire with a non-default rule, and of a path whose rule is missing
set guard_ndr [odb::dbTechNonDefaultRule_create $block guard_ndr]
set guard_layer [[ord::get_db_tech] findLayer M3]
set guard_rule [odb::dbTechLayerRule_create $guard_ndr $guard_layer]
$guard_rule setWidth [$guard_layer getWidth]
$guard_rule setSpacing [expr {2 * [$guard_layer getSpacing]}]
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} {
        break
    }
}
set encoder [odb::new_dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $guard_layer ROUTED $guard_rule
$encoder addPoint 10000 10008
$encoder addPoint 10000 12000
$encoder end
odb::delete_dbWireEncoder $encoder
set routes [file join $out_dir guard.routes]
write_net_routes $routes [list [$net getName]]
odb::dbWire_destroy [$net getWire]
read_net_routes $routes
set decoder [odb::new_dbWireDecoder]
$decoder begin [$net getWire]
set spliced_rules {}
while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_RULE} {
        lappend spliced_rules [[[$decoder getRule] getNonDefaultRule] getName]
    }
}
odb::delete_dbWireDecoder $decoder
if {$spliced_rules ne "guard_ndr"} {
    puts "flow_guards: FAIL the splice gave the wire the rules {$spliced_rules}, not guard_ndr"
    incr failures
} else {
    puts "flow_guards: the splice kept the wire's non-default rule"
}
set handle [open $routes]
set text [read $handle]
close $handle
set handle [open $routes w]
puts -nonewline $handle [string map {guard_ndr missing_ndr} $text]
close $handle
expect_stop "spliced path with a missing rule" [list read_net_routes $routes]

if {$failures} {
    exit 1
}
puts "flow_guards: every guard stopped its broken input"
