# Qeshm-UBD view parasitics
source [file dirname [info script]]/layout.tcl
if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
    set_thread_count $::env(THREADS)
}

# Read the final database
set corner $::env(VIEW_CORNER)
set database $out_dir/final.odb
if {![file exists $database]} {
    utl::error FLW 72 "view: missing $database"
}
read_db $database

# Extract the corner's parasitics with the kit's rules
# The kit's rules hold one model, which serves every corner, as in sign-off.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $::env(VIEW_SPEF)
write_spef $spef.part
if {![file exists $spef.part] || [file size $spef.part] == 0} {
    utl::error FLW 75 "view: extraction wrote no parasitics into $spef.part"
}
file rename -force $spef.part $spef
puts "view: $corner parasitics extracted into $spef"
