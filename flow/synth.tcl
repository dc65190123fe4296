# Qeshm-UBD synthesis
yosys -import
source [file dirname [info script]]/settings.tcl

set top $::env(TOP)
set out_dir $::env(OUT_DIR)
set file_list [split [string trim [read [open $::env(FILE_LIST)]]] "\n"]
file mkdir $out_dir/lib

# Unpack the slow-corner views of each Vt
set mapping_libs {}
foreach vt $synth_vts {
    set vt_name [dict get {L LVT R RVT SL SLVT} $vt]
    foreach group {INVBUF_%s_SS_nldm_220122 SIMPLE_%s_SS_nldm_211120 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120} {
        set name asap7sc7p5t_[format $group $vt_name].lib
        exec gunzip -c $lib_dir/$name.gz > $out_dir/lib/$name
        lappend mapping_libs $out_dir/lib/$name
    }
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_[dict get {L LVT R RVT SL SLVT} $flop_vt]_SS_nldm_220123.lib

# Read kit cells and macros as black boxes
read_liberty -lib $flop_lib
if {$flop_vt ne "R"} {
    read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
}
foreach macro $macro_masters {
    read_liberty -lib $lib_dir/$macro.lib
}
foreach lib $mapping_libs {
    read_liberty -lib $lib
}

# Read the RTL
read_slang --top $top {*}$file_list
hierarchy -check -top $top

# Elaborate and flatten
synth -top $top -flatten -run :fine
setattr -set keep 1 t:ICGx*_ASAP7_75t_*
memory_map
opt -full
techmap
opt -fast -purge

# Name each register after its output
yosys rename -wire {t:$_*DFF*}

# Map registers
set dont_use {}
foreach pattern $synth_dont_use {
    lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use
opt_clean

# Map logic for the core clock
set liberty_args {}
foreach lib $mapping_libs {
    lappend liberty_args -liberty $lib
}
abc -D $clock_period_ps {*}$liberty_args {*}$dont_use
opt_clean -purge

# Tie constants and split buses
hilomap -hicell TIEHIx1_ASAP7_75t_$flop_vt H -locell TIELOx1_ASAP7_75t_$flop_vt L
setundef -zero
splitnets
opt_clean -purge
check -assert -noinit -mapped
tee -o $out_dir/synth_stat.txt stat -liberty $flop_lib {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
