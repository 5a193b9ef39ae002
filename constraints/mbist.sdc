# MEMORY BIST MODE
set clk_period 8.4459
set aclk_period [expr {2 * $clk_period}]

# BIST runs at speed with scan and the reset bypass off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# mbist_en is held high for the whole test.
set_case_analysis 1 [get_ports mbist_en]

source constraints/common.sdc
source constraints/async_inputs.sdc
