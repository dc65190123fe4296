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

# A slew report with a violator line that does not parse
source flow/eco_swaps.tcl
set report "u_one/A    110.00  120.00  -10.00 (VIOLATED)\nu_two/A 110.00 (VIOLATED)"
expect_stop "unparsed slew report line" [list slew_violators $report]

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

if {$failures} {
    exit 1
}
puts "flow_guards: every guard stopped its broken input"
