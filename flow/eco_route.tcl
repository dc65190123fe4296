# Qeshm-UBD timing ECO: routing of the touched nets
source [file dirname [info script]]/layout.tcl
source [file dirname [info script]]/eco_common.tcl

# Passes of the router in each round
# The seventh pass, on stubborn tiles, came after six passes had stalled at 63 markers on revision B's
# round with 634 released nets, and it was stopped after 8 minutes at 38.7 GB, against 27.2 GB for the
# first six passes. Markers that outlast six passes are left to the next round of eco_cells.tcl.
set eco_route_iterations [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 5}]

# Read the views with the routing copy of the technology LEF
set tech_lef [write_eco_route_tech $out_dir/12_eco_route_tech.lef]
read_views
read_def $out_dir/12_eco_held.def
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Take the touched nets' guides from the global route of the full database
read_guides $out_dir/12_eco.guides
report_step_time guides

# Route the regular nets, which are the touched ones
detailed_route -output_drc $out_dir/12_eco.drc.rpt -droute_end_iter $eco_route_iterations -verbose 1
puts "figure: 12_eco router_violations [detailed_route_num_drvs]"
report_step_time detailed_route

# Sort the router's markers by the nets they lie between
# A marker between held nets alone would come from the held copy, since the routed database had none.
set kinds {}
set blocking {}
set stream [open $out_dir/12_eco.drc.rpt]
while {[gets $stream line] >= 0} {
    if {![regexp {^\s*srcs: (.*)$} $line -> sources]} continue
    set parts {}
    foreach source [split [string trim $sources]] {
        if {![regexp {^net:(.*)$} $source -> name]} {
            lappend parts [lindex [split $source :] 0]
            continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            lappend parts other
        } elseif {[$net getSigType] in {POWER GROUND}} {
            lappend parts supply
        } elseif {[$net isSpecial]} {
            lappend parts held
            dict set blocking $name 1
        } else {
            lappend parts touched
        }
    }
    dict incr kinds [join [lsort $parts] +]
}
close $stream
dict for {kind count} $kinds {
    puts "eco: $count router markers between $kind"
}

# List the held nets on the markers, which eco_cells.tcl may release for another round
set stream [open $out_dir/12_eco.blocking w]
foreach name [dict keys $blocking] {
    puts $stream $name
}
close $stream
puts "eco: [dict size $blocking] held nets lie on router markers"

# Write the new wiring for eco.tcl to splice into the routed database
set names {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        lappend names [$net getName]
    }
}
write_net_routes $out_dir/12_eco.routes $names
puts "eco: wiring of [llength $names] nets written to $out_dir/12_eco.routes"
