create_clock -name clk -period 40.0 [get_ports clk]
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 [get_ports axi_clk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk axi_clk}]

# the clock generator's two outputs may reach the block's pins up to 0.25 ns
# apart, either way, so that skew is added to both checks between the domains.
set_clock_uncertainty -setup 0.50 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 0.50 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.30 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 0.30 -from [get_clocks axi_clk] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test mode: resets come straight from their pins and the macros are disabled
set_case_analysis 1 [get_ports test_mode]
# scan shift: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# every port a quarter of the shift period; resets are driven by the tester in step with clk
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]
set axi_inputs [get_ports {axi_rst_n s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set core_inputs [get_ports {rst_n edge_valid edge_data[*] edge_last dist_ready bist_en bist_valid bist_sel[*] bist_addr[*] bist_wen bist_din[*] test_mode scan_en scan_in[*]}]
set core_outputs [get_ports {edge_ready dist_valid dist_data[*] dist_last bist_ready bist_dout_valid bist_dout[*] scan_out[*]}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_input_delay {*}$axi -max 10.0 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 10.0 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs
