# ASYNCHRONOUS INPUTS
# The resets and mbist_en are bounded to one clk period with no hold check, since they change at no set time.
set async_inputs [get_ports {rst_n aresetn mbist_en}]
set_max_delay $clk_period -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
