# FUNCTIONAL MODE
set clk_period 8.4459
set aclk_period [expr {2 * $clk_period}]

# Scan and the reset bypass are off in normal operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc
source constraints/async_inputs.sdc
