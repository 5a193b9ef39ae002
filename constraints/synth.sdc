# SYNTHESIS
# Functional mode without the bounds on the asynchronous inputs. Synthesis does not apply the case analysis
# that turns off the reset bypass, so a maximum delay from rst_n would reach every register's clear pin, and
# a register behind a clear under an exception keeps its enable multiplexer instead of a clock gate. Here the
# resets and mbist_en keep only their zero input delay, a one-period budget to the synchronizers.
set clk_period 8.4459
set aclk_period [expr {2 * $clk_period}]

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc
