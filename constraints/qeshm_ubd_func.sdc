# Qeshm-UBD functional mode

# Clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 5 [get_clocks clk_core]
create_clock -name clk_sched -period 1250 [get_ports clk_sched]
set_clock_uncertainty -setup 35 [get_clocks clk_sched]
set_clock_uncertainty -hold 5 [get_clocks clk_sched]

# Test controls
# Functional operation holds scan_mode and scan_en low, which closes the clock gates' test enables, the reset
# bypass and every scan input mux.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Interfaces
set scan_port_delay 200
source constraints/qeshm_ubd_interfaces.sdc
