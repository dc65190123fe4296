# Qeshm-UBD routed ECO: repair rounds on the spliced database
set flow_dir [file dirname [info script]]
source $flow_dir/layout.tcl
source $flow_dir/eco_common.tcl

# Each round of eco_cells.tcl routes every touched net again, so a round that clears most markers makes a
# few new ones elsewhere (R20: 46, 16, 2 and then 6 check markers). These rounds start from the spliced
# database instead and route again only the nets on the last check's markers, on both sides, with every
# other net held, so that wiring already clean stays as it is.
set eco_fix_rounds 3
set fix_dir [expr {[info exists ::env(ECO_FIX_DIR)] ? $::env(ECO_FIX_DIR) : "$out_dir/fix"}]

# Destroy the wiring of the nets listed for the round, in a session of its own
if {[info exists ::env(ECO_FIX_STEP)] && $::env(ECO_FIX_STEP) eq "release"} {
    read_views
    read_db $fix_dir/base.odb
    set block [ord::get_db_block]
    set stream [open $fix_dir/12_eco.changes]
    while {[gets $stream line] >= 0} {
        set net [$block findNet [lindex $line 1]]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    close $stream
    write_db $fix_dir/12_eco_placed.odb
    exit
}

# Splice the round's wiring, in a session of its own
if {[info exists ::env(ECO_FIX_STEP)] && $::env(ECO_FIX_STEP) eq "splice"} {
    read_views
    read_db $fix_dir/12_eco_placed.odb
    puts "eco: wiring of [read_net_routes $fix_dir/12_eco.routes] nets spliced"
    write_db $fix_dir/base.odb
    exit
}

set fix_to [expr {[info exists ::env(ECO_FIX_TO)] ? $::env(ECO_FIX_TO) : "$out_dir/12_eco_fixed.odb"}]
file delete -force $fix_dir
file mkdir $fix_dir
file copy $out_dir/12_eco.odb $fix_dir/base.odb

# List every net that the ECO routed, so that the check covers their tiles
set ecorouted {}
set stream [open $out_dir/12_eco.changes]
while {[gets $stream line] >= 0} {
    if {[lindex $line 0] eq "rerouted"} {
        dict set ecorouted [lindex $line 1] 1
    }
}
close $stream

# Run one of the ECO's own sessions on the fix folder
proc fix_session {script {step ""}} {
    global flow_dir fix_dir
    return [eco_session 1 env OUT_DIR=$fix_dir ECO_FIX_DIR=$fix_dir ECO_FIX_STEP=$step openroad -exit -no_init \
        $flow_dir/$script]
}

# Check the database in the fix folder and return the nets on its markers
# eco_check.tcl prints each marker with the nets between which it lies.
proc fix_check {routed} {
    global fix_dir
    file copy -force $fix_dir/base.odb $fix_dir/12_eco_placed.odb
    close [open $fix_dir/12_eco.routes w]
    close [open $fix_dir/12_eco.blocking w]
    set stream [open $fix_dir/12_eco.changes w]
    foreach name $routed {
        puts $stream [list rerouted $name]
    }
    close $stream
    set log [fix_session eco_check.tcl]
    puts $log
    set nets {}
    set count ""
    foreach line [split $log \n] {
        if {[regexp {^eco: check marker .* between (.*) at \(} $line -> names]} {
            foreach name [split [string map {" and " \x01} $names] \x01] {
                dict set nets $name 1
            }
        }
        regexp {^figure: 12_eco check_markers (\d+)$} $line -> count
    }
    if {$count eq ""} {
        utl::error FLW 96 "eco: the check of $fix_dir printed no marker count"
    }
    return [list $count [dict keys $nets]]
}

set routed [dict keys $ecorouted]
set fixed {}
for {set round 1} {1} {incr round} {
    lassign [fix_check $routed] count nets
    puts "figure: 12_eco_fix check_markers $count"
    if {!$count || $round > $eco_fix_rounds} break

    # Release the nets on the markers, other than supply nets
    set stream [open $fix_dir/12_eco.changes w]
    set released {}
    foreach name $nets {
        if {$name in {VDD VSS}} continue
        puts $stream [list rerouted $name]
        lappend released $name
        dict set fixed $name 1
        if {![dict exists $ecorouted $name]} {
            lappend routed $name
            dict set ecorouted $name 1
        }
    }
    close $stream
    puts "eco: fix round $round routes [llength $released] nets on $count check markers: [join $released { }]"
    fix_session eco_fix.tcl release

    # Route them around every other net, and splice their wiring
    puts [fix_session eco_hold.tcl]
    puts [fix_session eco_route.tcl]
    puts [fix_session eco_fix.tcl splice]
    report_step_time fix_round$round
}

# Write the repaired database
file copy -force $fix_dir/base.odb $fix_to
puts "figure: 12_eco_fix nets_rerouted [dict size $fixed]"
puts "eco: repaired database written to $fix_to"
