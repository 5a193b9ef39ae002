# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]

# aclk is clk divided by two outside the block, with rising edges on every other clk edge. Both start at
# time 0, so the crossings between them are timed as synchronous paths of one clk period.
create_clock -name aclk -period $aclk_period -waveform [list 0 [expr {$aclk_period / 2}]] [get_ports aclk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

# FRONT END, WEST
set fe_inputs [get_ports {fe_sample[*] fe_valid fe_seg_sync fe_field_sync}]
set fe_outputs [get_ports {fe_error[*] fe_error_valid}]
set_input_delay {*}$clk_outside -max 5.5 $fe_inputs
set_input_delay {*}$clk_outside -min 0.0 $fe_inputs
set_output_delay {*}$clk_outside -max 5.5 $fe_outputs
set_output_delay {*}$clk_outside -min 0.0 $fe_outputs

# UPCONVERTER, EAST
set uc_outputs [get_ports {uc_sample[*] uc_valid}]
set_output_delay {*}$clk_outside -max 3.4 $uc_outputs
set_output_delay {*}$clk_outside -min 0.0 $uc_outputs

# AXI4-LITE, SOUTH
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
                           s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*]
                            s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$aclk_outside -max 8.4 $axi_inputs
set_input_delay {*}$aclk_outside -min 0.0 $axi_inputs
set_output_delay {*}$aclk_outside -max 8.4 $axi_outputs
set_output_delay {*}$aclk_outside -min 0.0 $axi_outputs

# TEST, SOUTH
set test_budget [expr {$clk_period / 2}]
set test_inputs [get_ports {scan_in[*] scan_en test_mode}]
set test_outputs [get_ports {scan_out[*] mbist_done mbist_fail}]
set_input_delay {*}$clk_outside -max $test_budget $test_inputs
set_input_delay {*}$clk_outside -min 0.0 $test_inputs
set_output_delay {*}$clk_outside -max $test_budget $test_outputs
set_output_delay {*}$clk_outside -min 0.0 $test_outputs

# RESETS AND STATIC INPUTS
# The resets and mbist_en change at no set time and enter through two-flop synchronizers. Each gets a zero
# delay on its own clock so that its paths count as constrained.
set_input_delay {*}$clk_outside 0.0 [get_ports {rst_n mbist_en}]
set_input_delay {*}$aclk_outside 0.0 [get_ports aresetn]
