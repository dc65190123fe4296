# Qeshm-UBD interfaces

# Environment at the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports burst_*]

# Measure each clock's mean arrival at its registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set sched_edge [at_mean_arrival clk_sched]

# Ingress codewords, west edge
set ingress_inputs [get_ports {cw_tdata* cw_tkeep* cw_tlast cw_tuser* cw_tvalid}]
set_input_delay {*}$core_edge -max 400 $ingress_inputs
set_input_delay {*}$core_edge -min 0 $ingress_inputs
set_output_delay {*}$core_edge -max 400 [get_ports cw_tready]
set_output_delay {*}$core_edge -min 0 [get_ports cw_tready]

# Egress bursts, east edge
set egress_outputs [get_ports {burst_tdata* burst_tkeep* burst_tlast burst_tid* burst_tuser* burst_tvalid}]
set_output_delay {*}$core_edge -max 500 $egress_outputs
set_output_delay {*}$core_edge -min 0 $egress_outputs
set_input_delay {*}$core_edge -max 500 [get_ports burst_tready]
set_input_delay {*}$core_edge -min 0 [get_ports burst_tready]

# Configuration streams, south edge
set config_inputs [get_ports {cfg_s_tdata* cfg_s_tlast cfg_s_tvalid cfg_m_tready}]
set config_outputs [get_ports {cfg_s_tready cfg_m_tdata* cfg_m_tlast cfg_m_tvalid}]
set_input_delay {*}$sched_edge -max 550 $config_inputs
set_input_delay {*}$sched_edge -min 0 $config_inputs
set_output_delay {*}$sched_edge -max 550 $config_outputs
set_output_delay {*}$sched_edge -min 0 $config_outputs

# Scan chains, south edge: chains 0 to 6 on clk_core, chain 7 on clk_sched
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max $scan_port_delay $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max $scan_port_delay $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$sched_edge -max $scan_port_delay [get_ports {scan_in[7]}]
set_input_delay {*}$sched_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$sched_edge -max $scan_port_delay [get_ports {scan_out[7]}]
set_output_delay {*}$sched_edge -min 0 [get_ports {scan_out[7]}]

# Resets
# Both resets are asserted asynchronously and released through a synchronizer in each domain, so they take a
# bound of one core period less launch skew instead of a clocked budget, and no hold check.
set reset_inputs [get_ports {rst_core_n rst_sched_n}]
set_max_delay 800 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Crossings between clk_core and clk_sched
# The clocks are asynchronous and only Gray pointers and held FIFO words cross, each behind a synchronizer, so
# every crossing takes a bound of one core period less launch skew and no hold check.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_sched]
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_sched] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sched]
set_false_path -hold -from [get_clocks clk_sched] -to [get_clocks clk_core]

# Transition limits
set_max_transition 150 [current_design]
set_max_transition -clock_path 100 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Macros have only a typical view, so their delays take twice the derate of the cells, and their setup and
# hold checks grow by the same 10% in both directions.
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells
set_timing_derate -early 1.10 -cell_check $macro_cells
set_timing_derate -late 1.10 -cell_check $macro_cells
