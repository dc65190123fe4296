# Layout check procedures
source [file dirname [info script]]/../../flow/layout.tcl
set_thread_count [expr {[info exists ::env(LAYOUT_CHECK_THREADS)] ? $::env(LAYOUT_CHECK_THREADS) : 2}]

# Limits beyond the flow settings
set clock_tree_slew_max 100.0
set register_clock_slew_max 60.0
set hold_area_share_max 0.10

# Write the verdict as the first line of the result, with the details below it, and stop
proc finish {check passed summary {details {}}} {
    set line "[expr {$passed ? "PASS" : "FAIL"}] $check: $summary"
    set result [open $::env(CHECK_RESULT) w]
    puts $result $line
    foreach detail $details {
        puts $result "    $detail"
    }
    close $result
    foreach detail $details {
        puts "$check: $detail"
    }
    puts $line
    exit [expr {$passed ? 0 : 1}]
}

# Record a check that could not measure anything, which counts as failed
proc abandon {check reason} {
    set result [open $::env(CHECK_RESULT) w]
    puts $result "FAIL $check: not run, $reason"
    close $result
    puts "FAIL $check: not run, $reason"
    exit 2
}

# Read the layout, then break it in memory when a test case asks for it. The case runs in its own namespace
# so that its variables cannot clash with the check's.
proc open_layout {check} {
    set db_file [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : ""}]
    if {$db_file eq "" || ![file exists $db_file]} {
        abandon $check "no layout database at '$db_file'"
    }
    puts "$check: reading $db_file"
    read_db $db_file
    set case [expr {[info exists ::env(LAYOUT_CASE)] ? $::env(LAYOUT_CASE) : ""}]
    if {$case ne ""} {
        if {![file exists $case]} {
            abandon $check "no test case at $case"
        }
        puts "$check: applying $case"
        namespace eval layout_case [list source $case]
    }
}

# Tell the cell classes apart: macros, taps and end caps, fill and decap, and logic cells
proc cell_class {master} {
    if {[$master isBlock]} {
        return macro
    }
    set type [$master getType]
    if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type] || [string match TAPCELL* [$master getName]]} {
        return tap
    }
    if {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
        return fill
    }
    return logic
}

# Area of a master in um2
proc master_area {master} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

# Format a count with thousands separators
proc thousands {value} {
    regsub -all {\d(?=(\d{3})+$)} $value {&,} text
    return $text
}
