# Revision B margins on a routed layout
source flow/settings.tcl

# Read one corner's views, as sign-off times each corner in a session of its own
set corner $::env(CORNER)
foreach id {1111 1140 1212} {
    suppress_message STA $id
}
foreach vt {LVT RVT SLVT} {
    foreach name [list INVBUF_${vt}_${corner}_nldm_220122.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                      AO_${vt}_${corner}_nldm_211120.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz \
                      SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$name
    }
}
foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
}
read_lef $tech_lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_db $::env(LAYOUT_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Count the hold endpoints that miss, and the worst
set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
set worst [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
puts "b_margins: $corner hold endpoints under zero slack with $::env(SDC): [llength $paths], worst $worst ps"

# Count the pins over the SDC's transition limits
report_check_types -max_slew -violators -digits 1 > $::env(OUT)
set stream [open $::env(OUT)]
set over [regexp -all -line {\(VIOLATED\)} [read $stream]]
close $stream
puts "b_margins: $corner pins over the max transition of $::env(SDC): $over, see $::env(OUT)"
