# SCAN SHIFT MODE
# Both clock ports are driven at 20 MHz by the tester.
set clk_period 50.0
set aclk_period 50.0

# Shift holds scan_en high and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc
source constraints/async_inputs.sdc
