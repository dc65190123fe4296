# Qeshm-UBD scan shift mode

# Clocks
create_clock -name clk_core -period 5000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 5 [get_clocks clk_core]
create_clock -name clk_sched -period 5000 [get_ports clk_sched]
set_clock_uncertainty -setup 35 [get_clocks clk_sched]
set_clock_uncertainty -hold 5 [get_clocks clk_sched]

# Test controls
# Shift holds scan_mode and scan_en high, which opens every clock gate, bypasses the reset synchronizers and
# selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Interfaces
set scan_port_delay 1000
source constraints/qeshm_ubd_interfaces.sdc

# Resets in shift
# The reset bypass hands both reset pins to the tester, which holds them deasserted while the chains shift,
# so a reset pin reaches no handshake output in this mode and those paths take no bound.
set_false_path -from [get_ports {rst_core_n rst_sched_n}] -to [all_outputs]
