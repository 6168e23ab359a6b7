create_clock -name clk -period 8.47 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode, test logic off
set_case_analysis 0 [get_ports test_mode]
# functional mode, scan flops take their functional data
set_case_analysis 0 [get_ports scan_en]

# drivers and loads of the top's channel logic
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port is launched and captured by a flop on both sides, so each budget
# is the top's share of the 8.47 ns cycle: clock to output of about 0.5 ns,
# its own logic, and buffered wire at about 1 ns per mm at the slow corner,
# with some margin. the rest, less uncertainty, is the partition's.

# read data: read-data register, 8:1 bank mux (1 ns) and up to 1.7 mm of
# broadcast wire make 3.2 ns outside; 5.0 ns leaves 3.2 ns for the read FIFO
set_input_delay {*}$outside -max 5.0 [get_ports {rd_data[*] rd_data_valid}]
set_input_delay {*}$outside -min 0.0 [get_ports {rd_data[*] rd_data_valid}]

# read and write stops: skid-queue flops in the channel, 1.0 ns outside
set_input_delay {*}$outside -max 2.5 [get_ports {rd_req_ready wr_ready}]
set_input_delay {*}$outside -min 0.0 [get_ports {rd_req_ready wr_ready}]

# requests and write-back: about 0.5 mm to the channel's request and write
# registers, which have no logic in front, 0.7 ns outside
set_output_delay {*}$outside -max 2.0 [get_ports {rd_req_valid rd_req_addr[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {rd_req_valid rd_req_addr[*]}]
set_output_delay {*}$outside -max 2.0 [get_ports {wr_valid wr_addr[*] wr_lanes[*] wr_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {wr_valid wr_addr[*] wr_lanes[*] wr_data[*]}]

# sequencer in the spine, up to 1.5 mm away, and the done gather of four
# engines, 2.0 to 2.3 ns outside
set_input_delay {*}$outside -max 3.5 [get_ports {seq_start seq_pass}]
set_input_delay {*}$outside -min 0.0 [get_ports {seq_start seq_pass}]
set_output_delay {*}$outside -max 3.5 [get_ports seq_done]
set_output_delay {*}$outside -min 0.0 [get_ports seq_done]

# synchronized core reset from the spine, 2.0 ns outside, which leaves the
# partition's own reset tree to all its flops 4.7 ns; the engine index is tied
set_input_delay {*}$outside -max 3.5 [get_ports {rst_n engine_id[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n engine_id[*]}]

# macro bist: port registers in the north-west strip, up to 2.5 mm away
# across the spine for engines 2 and 3, 3.0 ns outside
set_input_delay {*}$outside -max 4.0 [get_ports {bist_en bist_valid bist_sel[*] bist_addr[*] bist_wen bist_din[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {bist_en bist_valid bist_sel[*] bist_addr[*] bist_wen bist_din[*]}]
set_output_delay {*}$outside -max 4.0 [get_ports {bist_dout_valid bist_dout[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {bist_dout_valid bist_dout[*]}]

# scan and test controls, straight to the top's ports on its north edge
set_input_delay {*}$outside -max 4.0 [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$outside -max 4.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
