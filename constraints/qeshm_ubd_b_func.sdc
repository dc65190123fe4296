# Qeshm-UBD revision B functional mode

# Revision A's functional constraints
source constraints/qeshm_ubd_func.sdc

# Reliability margins
# Revision B raises the hold uncertainty to 10 ps and lowers the data max transition to 110 ps. Both are set
# again after revision A's file, which replaces A's values and leaves every other constraint exactly as A's.
set_clock_uncertainty -hold 10 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_sched]
set_max_transition 110 [current_design]
