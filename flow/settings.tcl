# Qeshm-UBD flow settings

# Kit
set platform_dir /opt/orfs/flow/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_masters {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64 fakeram_256x128}
set thread_count 8

# Synthesis
set flop_vt L
set synth_vts {L R SL}
set slvt_share_max 0.35
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFLQN* SDF* ICG* DHL* DLL*}
set clock_period_ps 1000

# Floorplan
# The outline is frozen with the RTL: a core of 244.566 x 244.620 um inside a 1.08 um margin, derived once from
# the frozen cell area at 48% with a growth allowance of 1.42 (specification, Size). The floorplan stage still
# derives the size from the netlist and prints it, but builds the fixed outline.
set core_size {244.566 244.620}
set target_utilization 0.48
# Cell area growth from the scan netlist to the routed design (repair, clock trees, hold cells), which sized
# the frozen outline
set layout_growth 1.42
set max_aspect 1.25
set site_width 0.054
set row_height 0.270
set macro_keepout 1.08
set grant_channel 8.0
set leftover_channel 12.0
set edge_pin_layers {M4 M6}
set south_pin_layer M5
set m7_pitch 0.064
set m7_offset 0.016
set m7_reserve_width 0.032
set tap_distance 25

# Scan
set scan_core_chains 7
set scan_sched_chains 1

# Power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
# M7 straps take both free tracks between two reserved ones, VDD and VSS, at every fifth reserved track
set m7_strap {width 0.032 spacing 0.032 pitch 0.96 offset 2.0}
# M8 straps every 6.25 um, since the current from the M8 rows reaches the cells along the thin M7 and M5
# straps, whose resistance set the drop with the rows 25 um apart
set m8_strap {width 1.6 spacing 1.525 pitch 6.25 offset 4.0}
# Each net repeats on M9 within 16 um less a strap width, so that every bump pad covers a strap of its own net
set m9_strap {width 1.6 spacing 4.4 pitch 12.0 offset 4.0}

# Placement
set port_buffer_cell BUFx4f_ASAP7_75t_L
set place_density 0.62
set signal_layers M2-M7
set clock_layers M4-M7
set setup_margin_ps 0
