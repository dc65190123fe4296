# Qeshm-UBD implementation constraints

# Clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 5 [get_clocks clk_core]
create_clock -name clk_sched -period 1250 [get_ports clk_sched]
set_clock_uncertainty -setup 35 [get_clocks clk_sched]
set_clock_uncertainty -hold 5 [get_clocks clk_sched]

# Interfaces
set scan_port_delay 200
source constraints/qeshm_ubd_interfaces.sdc

# Test controls
# scan_mode and scan_en stay free here, unlike in the sign-off modes. A clock gate whose test enable is held
# high passes no clock edge in OpenSTA, so holding them would leave every shift path untimed and unrepaired.
set_input_delay {*}$core_edge -max 200 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
set_input_delay {*}$sched_edge -max 200 -add_delay [get_ports scan_en]
set_input_delay {*}$sched_edge -min 0 -add_delay [get_ports scan_en]

# Each domain's flops take scan_en against their own clock. Launched on the other clock it would fall under
# the crossing bound, which the shift enable does not need.
set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_sched]
set_false_path -from [get_clocks clk_sched] -through [get_ports scan_en] -to [get_clocks clk_core]

# scan_mode is static within each mode and reaches both domains through the reset bypass, so its paths take
# the resets' bound instead of a budget on either clock, and no hold check. The input delay only clocks the
# clock gates' test enables, which a bound from an unclocked port leaves unconstrained. It counts from the
# clock's source, since a reference pin would add the tree's latency to a bound that ignores latency.
set_input_delay -clock clk_core 0 [get_ports scan_mode]
set_max_delay 800 -ignore_clock_latency -from [get_ports scan_mode]
set_false_path -hold -from [get_ports scan_mode]

# scan_mode reaches the handshake outputs through the reset gating. Sign-off holds it constant in both modes,
# and the tester changes it only with the clocks stopped, so these paths get no budget.
set_false_path -from [get_ports scan_mode] -to [all_outputs]

# The reset pins reach the handshake outputs only through the scan reset bypass. Functional mode holds
# scan_mode low, and in shift mode the tester holds the resets deasserted, so these paths get no budget.
set_false_path -from [get_ports {rst_core_n rst_sched_n}] -to [all_outputs]
