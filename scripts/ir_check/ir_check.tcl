# Static IR drop check
source [file dirname [info script]]/../../flow/settings.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set db_file [setting IR_CHECK_DB build/qeshm_ubd/final.odb]
set power_file [setting IR_CHECK_POWER build/signoff/qeshm_ubd/power/instances.tsv]
set sources_file [setting IR_CHECK_SOURCES signoff/qeshm_ubd.power.toml]
set out_dir [setting IR_CHECK_DIR build/checks/ir]
set result_file [setting IR_CHECK_RESULT $out_dir/ir_check.txt]
set feed_limit [setting IR_CHECK_FEEDS 0]
set supply_volts 0.7
set limit_pct 2.0
set nets {VDD VSS}
set_thread_count [setting IR_CHECK_THREADS 2]
file mkdir $out_dir

# Write the verdict as the first line of the result file, and stop
proc finish {passed summary {details {}}} {
    global result_file
    set line "[expr {$passed ? "PASS" : "FAIL"}] ir_check: $summary"
    set result [open $result_file w]
    puts $result $line
    foreach detail $details {
        puts $result "    $detail"
    }
    close $result
    puts $line
    exit [expr {$passed ? 0 : 1}]
}

proc abandon {reason} {
    finish 0 "not run, $reason"
}

# Check the inputs
foreach {what file} [list database $db_file "instance powers" $power_file "feed points" $sources_file] {
    if {![file readable $file]} {
        abandon "no $what at '$file'"
    }
}

# Read the feed points, one array a rail on a single line, and refuse any line not understood
set number {-?[0-9]+(?:\.[0-9]*)?}
set point_pattern "\\\[\\s*\"(\\w+)\"\\s*,\\s*($number)\\s*,\\s*($number)\\s*\\\]"
set stream [open $sources_file]
set line_number 0
set table ""
while {[gets $stream line] >= 0} {
    incr line_number
    set text [string trim $line]
    if {$text eq "" || [string index $text 0] eq "#"} continue
    if {[regexp {^\[([\w.]+)\]$} $text -> table]} continue
    if {$table eq "power" && [regexp {^sources\.(\w+)\s*=\s*\[(.*)\]$} $text -> net items]} {
        set points {}
        foreach {match layer x y} [regexp -all -inline $point_pattern $items] {
            lappend points [list $layer $x $y]
        }
        set rest [string trim [regsub -all $point_pattern $items ""] " ,"]
        if {$rest ne "" || [regsub -all {\]\s*,\s*\[} $items "" ignored] != [llength $points] - 1} {
            close $stream
            abandon "cannot parse the feed points of $net in $sources_file line $line_number"
        }
        set sources($net) $points
        continue
    }
    close $stream
    abandon "cannot parse $sources_file line $line_number: $text"
}
close $stream
foreach net $nets {
    if {![info exists sources($net)] || ![llength $sources($net)]} {
        abandon "$sources_file gives no feed points for $net"
    }
    if {$feed_limit > 0} {
        set sources($net) [lrange $sources($net) 0 [expr {$feed_limit - 1}]]
        puts "ir_check: keeping only the first $feed_limit feed points of $net"
    }
}

# Read the layout alone; cell powers come from the power analysis, so no Liberty is needed
puts "ir_check: reading $db_file"
read_db $db_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Take sheet and cut resistances from the technology LEF, or else from the kit's RC table. The table is in
# kohm per um of a minimum-width wire and kohm a cut.
set lef_resistance {}
set stream [open $tech_lef]
set layer ""
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
        set layer $name
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> value]} {
        dict set lef_resistance $layer $value
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    }
}
close $stream
puts "ir_check: [dict size $lef_resistance] layer resistances in $tech_lef"

# Convert the RC table to sheet and cut resistances
set kit_resistance {}
set stream [open $platform_dir/setRC.tcl]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $line -> kind name value]} {
        if {$kind eq "layer"} {
            set value [expr {$value * 1000.0 * [[$tech findLayer $name] getWidth] / $dbu}]
        } else {
            set value [expr {$value * 1000.0}]
        }
        dict set kit_resistance $name $value
    }
}
close $stream

# Set each layer; the kit gives M8 and M9 no resistance, so they take M7's sheet resistance
foreach name {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
    set layer_object [$tech findLayer $name]
    set stored [format %.4g [$layer_object getResistance]]
    if {[dict exists $lef_resistance $name]} {
        set value [dict get $lef_resistance $name]
        set origin "technology LEF"
        if {[dict exists $kit_resistance $name]} {
            append origin ", RC table [format %.4g [dict get $kit_resistance $name]]"
        }
    } elseif {[dict exists $kit_resistance $name]} {
        set value [dict get $kit_resistance $name]
        set origin "RC table"
    } elseif {$name in {M8 M9} && [dict exists $kit_resistance M7]} {
        set value [dict get $kit_resistance M7]
        set origin "M7's from the RC table"
    } else {
        abandon "no resistance for $name in $tech_lef or $platform_dir/setRC.tcl"
    }
    $layer_object setResistance $value
    set unit [expr {[$layer_object getType] eq "CUT" ? "ohm a cut" : "ohm/sq"}]
    puts "ir_check: $name [format %.4g $value] $unit ($origin, database $stored)"
}

# Read the instance powers
puts "ir_check: reading $power_file"
set stream [open $power_file]
gets $stream header
if {[lrange [split $header \t] 0 5] ne {instance cell internal_w switching_w leakage_w total_w}} {
    close $stream
    abandon "unexpected columns in $power_file: $header"
}
set line_number 1
while {[gets $stream line] >= 0} {
    incr line_number
    set fields [split $line \t]
    set watts [lindex $fields 5]
    if {[llength $fields] < 6 || ![string is double -strict $watts] || $watts < 0} {
        close $stream
        abandon "cannot parse $power_file line $line_number"
    }
    set power([lindex $fields 0]) $watts
}
close $stream
puts "ir_check: [array size power] instance powers"

# Give every instance its power; only fill and taps may be missing
set scene [sta::cmd_scene]
set total 0.0
set assigned 0
set unpowered {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[info exists power($name)]} {
        psm::set_inst_power $inst $scene $power($name)
        set total [expr {$total + $power($name)}]
        incr assigned
        unset power($name)
    } elseif {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
        psm::set_inst_power $inst $scene 0.0
    } else {
        lappend unpowered $name
    }
}
if {[llength $unpowered]} {
    abandon "[llength $unpowered] instances have no power, such as [lrange $unpowered 0 4]"
}
if {[array size power]} {
    abandon "[array size power] powered instances are not in the layout, such as [lrange [array names power] 0 4]"
}
set total_mw [expr {$total * 1000.0}]
puts "ir_check: [format %.3f $total_mw] mW over $assigned instances"

# Hand the straps' pin boxes to the net's special wiring, since PSM would feed every strap through them
proc replace_pins {net} {
    global dbu sources
    set net_name [$net getName]
    set wire [lindex [$net getSWires] 0]
    if {$wire eq ""} {
        set wire [odb::dbSWire_create $net ROUTED]
    }
    set shapes {}
    foreach each [$net getSWires] {
        foreach shape [$each getWires] {
            if {![$shape isVia]} {
                dict lappend shapes [[$shape getTechLayer] getName] $shape
            }
        }
    }
    set kept 0
    set moved 0
    set bterm [lindex [$net getBTerms] 0]
    if {$bterm eq ""} {
        abandon "$net_name has no block pin to feed"
    }
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                set layer_name [[$box getTechLayer] getName]
                if {[shape_at $shapes $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne ""} {
                    incr kept
                    continue
                }
                set shape [odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE]
                dict lappend shapes $layer_name $shape
                incr moved
            }
            odb::dbBPin_destroy $pin
        }
    }
    puts "ir_check: $net_name pin boxes: $kept already wired, $moved turned into wires"

    # Place one square of the strap width at each feed point
    set pin [odb::dbBPin_create $bterm]
    set widths {}
    foreach point $sources($net_name) {
        lassign $point layer_name x y
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        set strap [shape_at $shapes $layer_name $x $y $x $y]
        if {$strap eq ""} {
            abandon "feed point ($point) of $net_name lies on no $layer_name strap of the net"
        }
        set width [expr {min([$strap getDX], [$strap getDY])}]
        set half [expr {$width / 2}]
        odb::dbBox_create $pin [$strap getTechLayer] \
            [expr {max($x - $half, [$strap xMin])}] [expr {max($y - $half, [$strap yMin])}] \
            [expr {min($x + $half, [$strap xMax])}] [expr {min($y + $half, [$strap yMax])}]
        dict incr widths [format %.3f [expr {double($width) / $dbu}]]
    }
    $pin setPlacementStatus FIRM
    puts "ir_check: $net_name fed at [llength [$pin getBoxes]] points, strap widths in um: $widths"
}

# Find a wire of the net on the layer that covers the rectangle
proc shape_at {shapes layer_name xlo ylo xhi yhi} {
    if {![dict exists $shapes $layer_name]} {
        return ""
    }
    foreach shape [dict get $shapes $layer_name] {
        if {[$shape xMin] <= $xlo && [$shape yMin] <= $ylo && [$shape xMax] >= $xhi && [$shape yMax] >= $yhi} {
            return $shape
        }
    }
    return ""
}

# Solve each rail. Each rail's pins are replaced just before its own analysis, and the other rail's pins
# play no part in it, so one session serves both.
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
set details {}
set passed 1
foreach net_name $nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        abandon "no net $net_name in the layout"
    }
    replace_pins $net
    set voltage_file $out_dir/$net_name.voltage.csv
    file delete $voltage_file
    puts "ir_check: solving $net_name"
    if {[catch {analyze_power_grid -net $net_name -voltage_file $voltage_file} message]} {
        abandon "the solver stopped on $net_name: $message"
    }

    # Find the worst and average drop over the instance pins
    set level [expr {$net_name eq "VSS" ? 0.0 : $supply_volts}]
    set stream [open $voltage_file]
    gets $stream header
    set count 0
    set sum 0.0
    set worst -1.0
    while {[gets $stream line] >= 0} {
        lassign [split $line ,] inst terminal layer x y volts
        set drop [expr {abs($level - $volts)}]
        set sum [expr {$sum + $drop}]
        incr count
        if {$drop > $worst} {
            set worst $drop
            set where [list [string map {\\ {}} $inst] $x $y]
        }
    }
    close $stream
    if {$count < [llength [$block getInsts]]} {
        abandon "the solver wrote $count pin voltages for $net_name, fewer than the [llength [$block getInsts]] instances"
    }
    set worst_pct [expr {100.0 * $worst / $supply_volts}]
    lassign $where inst x y
    set detail [format "%s %.4f %% (%.2f mV) at %s (%.3f, %.3f), average %.2f mV over %d pins, %d feed points, %.3f mW" \
        $net_name $worst_pct [expr {$worst * 1000.0}] $inst $x $y [expr {1000.0 * $sum / $count}] $count \
        [llength $sources($net_name)] $total_mw]
    puts "ir_check: $detail"
    lappend details $detail
    if {$worst_pct > $limit_pct} {
        set passed 0
    }
}

# Report both rails against the limit
set summary {}
foreach detail $details {
    lappend summary "[lindex $detail 0] [lindex $detail 1] %"
}
finish $passed "[join $summary {, }] (limit $limit_pct % of $supply_volts V)" $details
