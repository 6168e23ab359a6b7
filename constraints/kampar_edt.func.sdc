create_clock -name clk -period 8.47 [get_ports clk]
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]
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

# functional mode, reset synchronizers in circuit and macros enabled
set_case_analysis 0 [get_ports test_mode]
# functional mode, scan flops take their functional data
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# edge stream, detector adjacent
set_input_delay {*}$core -max 3.4 [get_ports {edge_valid edge_data[*] edge_last}]
set_input_delay {*}$core -min 0.0 [get_ports {edge_valid edge_data[*] edge_last}]
set_output_delay {*}$core -max 3.4 [get_ports edge_ready]
set_output_delay {*}$core -min 0.0 [get_ports edge_ready]

# distance stream
set_input_delay {*}$core -max 3.8 [get_ports dist_ready]
set_input_delay {*}$core -min 0.0 [get_ports dist_ready]
set_output_delay {*}$core -max 3.8 [get_ports {dist_valid dist_data[*] dist_last}]
set_output_delay {*}$core -min 0.0 [get_ports {dist_valid dist_data[*] dist_last}]

# axi4-lite, fabric is far
set_input_delay {*}$axi -max 8.5 [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set_input_delay {*}$axi -min 0.0 [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set_output_delay {*}$axi -max 8.5 [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_output_delay {*}$axi -min 0.0 [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]

# macro bist and scan, half the period
set_input_delay {*}$core -max 4.235 [get_ports {bist_en bist_valid bist_sel[*] bist_addr[*] bist_wen bist_din[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {bist_en bist_valid bist_sel[*] bist_addr[*] bist_wen bist_din[*]}]
set_output_delay {*}$core -max 4.235 [get_ports {bist_ready bist_dout_valid bist_dout[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {bist_ready bist_dout_valid bist_dout[*]}]
set_input_delay {*}$core -max 4.235 [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$core -max 4.235 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# the reset pins are asynchronous and each enters a two-flop synchronizer in
# its own domain, so the wire to the first stage keeps a bound of half a core
# period and its hold check, which a metastable first stage cannot fail, is removed.
set_max_delay 4.235 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# no hold check on the asynchronous reset pins
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
