# Qeshm-UBD power grid
source [file dirname [info script]]/common.tcl

load_checkpoint 3_scan
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Move the M7 straps onto the first free track after a reserved one; their pitch keeps that phase
set core_left [expr {[[[ord::get_db_block] getCoreArea] xMin] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set reserve_period [expr {3 * $m7_pitch}]
set free_track [expr {$m7_offset + $m7_pitch}]
set phase [expr {fmod($free_track - $core_left, $reserve_period) + ($free_track < $core_left ? $reserve_period : 0)}]
dict set m7_strap offset [expr {$phase + $reserve_period * round(([dict get $m7_strap offset] - $phase) / $reserve_period)}]

# Rails and straps over the core
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap M8 $m8_strap M9 $m9_strap] {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

# Join the layers; the vias above M6 take wider cut pitches to keep the kit's via spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the macros' M4 supply pins from the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid macros -layers {M4 M5}

# Lift the M7 reservation while the grid is built, since pdngen takes it as a blockage of every M6 to M7
# via and then fails to repair the whole core. The M7 straps sit between reserved tracks, which is checked below.
set block [ord::get_db_block]
set reservation {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend reservation [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
}
pdngen
foreach shape $reservation {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer [lindex $shape 0]] {*}[lrange $shape 1 end]
}

# Stop on an M7 strap over a reserved track
set reserved_x {}
foreach shape $reservation {
    if {[lindex $shape 0] eq "M7"} {
        lappend reserved_x [list [lindex $shape 1] [lindex $shape 3]]
    }
}
set clashes 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
            foreach span $reserved_x {
                if {[$wire xMin] < [lindex $span 1] && [lindex $span 0] < [$wire xMax]} {
                    incr clashes
                }
            }
        }
    }
}
if {$clashes} {
    utl::error FLW 31 "grid: $clashes M7 straps cover reserved tracks"
}
puts "grid: M7 straps clear of the [llength $reserved_x] reserved tracks"

# Stop on a supply pin or a grid island left unconnected
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_checkpoint 4_pdn
