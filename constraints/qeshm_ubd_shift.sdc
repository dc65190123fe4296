# Qeshm-UBD scan shift mode

# Clocks
create_clock -name clk_core -period 5000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 5 [get_clocks clk_core]
create_clock -name clk_sched -period 5000 [get_ports clk_sched]
set_clock_uncertainty -setup 35 [get_clocks clk_sched]
set_clock_uncertainty -hold 5 [get_clocks clk_sched]

# Test controls
# Shift holds scan_en high, which selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_en]

# Interfaces
set scan_port_delay 1000
source constraints/qeshm_ubd_interfaces.sdc

# Scan mode
# Shift also holds scan_mode high, which opens every clock gate and hands the reset pins to the tester through
# the reset bypass. It is left free here all the same, because OpenSTA passes no clock edge through a clock
# gate whose test enable is held at 1, and the flops behind the gates would have no setup or hold check.
# Its paths take the resets' bound and no hold check, as in the flow's SDC. The input delay only clocks the
# clock gates' test enables, and counts from the clock's source, since the bound ignores latency. The reset
# synchronizers' outputs then reach the reset pins through the bypass as in functional mode. Those paths stay
# timed, although shift never selects them.
set_input_delay -clock clk_core 0 [get_ports scan_mode]
set_max_delay 800 -ignore_clock_latency -from [get_ports scan_mode]
set_false_path -hold -from [get_ports scan_mode]

# scan_mode reaches the handshake outputs only through the reset bypass. The tester changes it only with the
# clocks stopped, so these paths get no budget.
set_false_path -from [get_ports scan_mode] -to [all_outputs]

# Resets in shift
# The reset bypass hands both reset pins to the tester, which holds them deasserted while the chains shift,
# so a reset pin reaches no handshake output in this mode and those paths take no bound.
set_false_path -from [get_ports {rst_core_n rst_sched_n}] -to [all_outputs]
