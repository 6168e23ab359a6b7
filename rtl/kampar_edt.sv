module kampar_edt
  import kampar_pkg::*;
(
  input  logic                  clk,
  input  logic                  axi_clk,
  input  logic                  rst_n,
  input  logic                  axi_rst_n,
  input  logic                  edge_valid,
  output logic                  edge_ready,
  input  logic [WordBits-1:0]   edge_data,
  input  logic                  edge_last,
  output logic                  dist_valid,
  input  logic                  dist_ready,
  output logic [WordBits-1:0]   dist_data,
  output logic                  dist_last,
  input  logic                  s_axi_awvalid,
  output logic                  s_axi_awready,
  input  logic [11:0]           s_axi_awaddr,
  input  logic                  s_axi_wvalid,
  output logic                  s_axi_wready,
  input  logic [31:0]           s_axi_wdata,
  input  logic [3:0]            s_axi_wstrb,
  output logic                  s_axi_bvalid,
  input  logic                  s_axi_bready,
  output logic [1:0]            s_axi_bresp,
  input  logic                  s_axi_arvalid,
  output logic                  s_axi_arready,
  input  logic [11:0]           s_axi_araddr,
  output logic                  s_axi_rvalid,
  input  logic                  s_axi_rready,
  output logic [31:0]           s_axi_rdata,
  output logic [1:0]            s_axi_rresp,
  input  logic                  bist_en,
  output logic                  bist_ready,
  input  logic                  bist_valid,
  input  logic [4:0]            bist_sel,
  input  logic [8:0]            bist_addr,
  input  logic                  bist_wen,
  input  logic [WordBits-1:0]   bist_din,
  output logic                  bist_dout_valid,
  output logic [WordBits-1:0]   bist_dout,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [ScanChains-1:0] scan_in,
  output logic [ScanChains-1:0] scan_out
);

  // resets
  logic core_rst_n;
  logic axi_domain_rst_n;

  kampar_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  kampar_reset_sync u_axi_reset_sync (
    .clk(axi_clk),
    .rst_n_in(axi_rst_n),
    .test_mode(test_mode),
    .rst_n_out(axi_domain_rst_n)
  );

  // engine ports
  logic seq_start;
  logic seq_pass;
  logic [Banks-1:0] seq_done;
  logic [Banks-1:0] rd_req_valid;
  logic [Banks-1:0] rd_req_ready;
  logic [Banks-1:0][AddrBits-1:0] rd_req_addr;
  logic [Banks-1:0] rd_data_valid;
  logic [Banks-1:0][WordBits-1:0] rd_data;
  logic [Banks-1:0] wr_valid;
  logic [Banks-1:0] wr_ready;
  logic [Banks-1:0][AddrBits-1:0] wr_addr;
  logic [Banks-1:0][LanesPerWord-1:0] wr_lanes;
  logic [Banks-1:0][WordBits-1:0] wr_data;
  logic engine_bist_en;
  logic [Banks-1:0] engine_bist_valid;
  logic [1:0] engine_bist_sel;
  logic [StackAddrBits-1:0] engine_bist_addr;
  logic engine_bist_wen;
  logic [StackBits-1:0] engine_bist_din;
  logic [Banks-1:0] engine_bist_dout_valid;
  logic [Banks-1:0][StackBits-1:0] engine_bist_dout;

  // ingest and sequencer
  logic start_allowed;
  logic window_idle;
  logic loading;
  logic window_start;
  logic load_done;
  logic last_early;
  logic last_missing;
  logic ingest_valid;
  logic [1:0] ingest_bank;
  logic [BufferAddrBits-1:0] ingest_addr;
  logic [WordBits-1:0] ingest_even_data;
  logic [WordBits-1:0] ingest_odd_data;
  logic row_pass;
  logic write_idle;
  logic drain_start;
  logic drain_end;
  phase_t phase;
  logic core_alive;
  logic event_toggle;
  logic [23:0] event_cycles;
  logic [1:0] event_errors;

  // axi domain
  logic ctrl_enable;
  logic axi_alive;

  // bist, packer and buffer
  logic bist_request;
  logic bist_status_ready;
  logic bist_buffer_valid;
  logic [2:0] bist_buffer_macro;
  logic [BufferAddrBits-1:0] bist_buffer_addr;
  logic bist_buffer_write;
  logic [WordBits-1:0] bist_buffer_data;
  logic packer_read_valid;
  logic [AddrBits-1:0] packer_read_addr;
  logic packer_data_valid;
  logic [WordBits-1:0] packer_data;
  logic bist_data_valid;
  logic [WordBits-1:0] bist_data;
  logic [BufferMacros-1:0] macro_enable;
  logic [BufferMacros-1:0] macro_write;
  logic [BufferMacros-1:0][BufferAddrBits-1:0] macro_addr;
  logic [BufferMacros-1:0][WordBits-1:0] macro_din;
  logic [BufferMacros-1:0] read_column;
  logic [BufferMacros-1:0] read_row;
  logic [BufferMacros-1:0] read_packer;
  logic [BufferMacros-1:0] read_bist;

  kampar_ingest u_ingest (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .edge_valid(edge_valid),
    .edge_ready(edge_ready),
    .edge_data(edge_data),
    .edge_last(edge_last),
    .start_allowed(start_allowed),
    .loading(loading),
    .window_start(window_start),
    .load_done(load_done),
    .last_early(last_early),
    .last_missing(last_missing),
    .write_valid(ingest_valid),
    .write_bank(ingest_bank),
    .write_addr(ingest_addr),
    .write_even_data(ingest_even_data),
    .write_odd_data(ingest_odd_data)
  );

  kampar_sequencer u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .ctrl_enable(ctrl_enable),
    .axi_alive(axi_alive),
    .bist_request(bist_request),
    .bist_ready(bist_ready),
    .edge_ready(edge_ready),
    .loading(loading),
    .window_start(window_start),
    .load_done(load_done),
    .last_early(last_early),
    .last_missing(last_missing),
    .start_allowed(start_allowed),
    .window_idle(window_idle),
    .seq_start(seq_start),
    .seq_pass(seq_pass),
    .seq_done(seq_done),
    .write_idle(write_idle),
    .row_pass(row_pass),
    .drain_start(drain_start),
    .drain_end(drain_end),
    .phase(phase),
    .core_alive(core_alive),
    .event_toggle(event_toggle),
    .event_cycles(event_cycles),
    .event_errors(event_errors)
  );

  kampar_bank_arbiter u_bank_arbiter (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .row_pass(row_pass),
    .rd_req_valid(rd_req_valid),
    .rd_req_ready(rd_req_ready),
    .rd_req_addr(rd_req_addr),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_addr(wr_addr),
    .wr_lanes(wr_lanes),
    .wr_data(wr_data),
    .write_idle(write_idle),
    .ingest_valid(ingest_valid),
    .ingest_bank(ingest_bank),
    .ingest_addr(ingest_addr),
    .ingest_even_data(ingest_even_data),
    .ingest_odd_data(ingest_odd_data),
    .packer_valid(packer_read_valid),
    .packer_addr(packer_read_addr),
    .bist_valid(bist_buffer_valid),
    .bist_macro(bist_buffer_macro),
    .bist_addr(bist_buffer_addr),
    .bist_write(bist_buffer_write),
    .bist_data(bist_buffer_data),
    .macro_enable(macro_enable),
    .macro_write(macro_write),
    .macro_addr(macro_addr),
    .macro_din(macro_din),
    .read_column(read_column),
    .read_row(read_row),
    .read_packer(read_packer),
    .read_bist(read_bist)
  );

  kampar_tile_buffer u_tile_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .macro_enable(macro_enable),
    .macro_write(macro_write),
    .macro_addr(macro_addr),
    .macro_din(macro_din),
    .read_column(read_column),
    .read_row(read_row),
    .read_packer(read_packer),
    .read_bist(read_bist),
    .engine_data_valid(rd_data_valid),
    .engine_data(rd_data),
    .packer_data_valid(packer_data_valid),
    .packer_data(packer_data),
    .bist_data_valid(bist_data_valid),
    .bist_data(bist_data)
  );

  kampar_output_packer u_output_packer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .drain_start(drain_start),
    .drain_end(drain_end),
    .read_valid(packer_read_valid),
    .read_addr(packer_read_addr),
    .read_data_valid(packer_data_valid),
    .read_data(packer_data),
    .dist_valid(dist_valid),
    .dist_ready(dist_ready),
    .dist_data(dist_data),
    .dist_last(dist_last)
  );

  kampar_bist_port u_bist_port (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .bist_en(bist_en),
    .bist_ready(bist_ready),
    .status_ready(bist_status_ready),
    .bist_valid(bist_valid),
    .bist_sel(bist_sel),
    .bist_addr(bist_addr),
    .bist_wen(bist_wen),
    .bist_din(bist_din),
    .bist_dout_valid(bist_dout_valid),
    .bist_dout(bist_dout),
    .window_idle(window_idle),
    .axi_alive(axi_alive),
    .bist_request(bist_request),
    .buffer_valid(bist_buffer_valid),
    .buffer_macro(bist_buffer_macro),
    .buffer_addr(bist_buffer_addr),
    .buffer_write(bist_buffer_write),
    .buffer_data(bist_buffer_data),
    .buffer_read_valid(bist_data_valid),
    .buffer_read_data(bist_data),
    .engine_bist_en(engine_bist_en),
    .engine_bist_valid(engine_bist_valid),
    .engine_bist_sel(engine_bist_sel),
    .engine_bist_addr(engine_bist_addr),
    .engine_bist_wen(engine_bist_wen),
    .engine_bist_din(engine_bist_din),
    .engine_bist_dout_valid(engine_bist_dout_valid),
    .engine_bist_dout(engine_bist_dout)
  );

  kampar_axi_regs u_axi_regs (
    .axi_clk(axi_clk),
    .rst_n(axi_domain_rst_n),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .core_alive(core_alive),
    .core_phase(phase),
    .core_bist_ready(bist_status_ready),
    .event_toggle(event_toggle),
    .event_cycles(event_cycles),
    .event_errors(event_errors),
    .ctrl_enable(ctrl_enable),
    .axi_alive(axi_alive)
  );

  // envelope engines, engine i on scan chains 4i to 4i + 3
  kampar_engine u_engine0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .engine_id(2'd0),
    .seq_start(seq_start),
    .seq_pass(seq_pass),
    .seq_done(seq_done[0]),
    .rd_req_valid(rd_req_valid[0]),
    .rd_req_ready(rd_req_ready[0]),
    .rd_req_addr(rd_req_addr[0]),
    .rd_data_valid(rd_data_valid[0]),
    .rd_data(rd_data[0]),
    .wr_valid(wr_valid[0]),
    .wr_ready(wr_ready[0]),
    .wr_addr(wr_addr[0]),
    .wr_lanes(wr_lanes[0]),
    .wr_data(wr_data[0]),
    .bist_en(engine_bist_en),
    .bist_valid(engine_bist_valid[0]),
    .bist_sel(engine_bist_sel),
    .bist_addr(engine_bist_addr),
    .bist_wen(engine_bist_wen),
    .bist_din(engine_bist_din),
    .bist_dout_valid(engine_bist_dout_valid[0]),
    .bist_dout(engine_bist_dout[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  kampar_engine u_engine1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .engine_id(2'd1),
    .seq_start(seq_start),
    .seq_pass(seq_pass),
    .seq_done(seq_done[1]),
    .rd_req_valid(rd_req_valid[1]),
    .rd_req_ready(rd_req_ready[1]),
    .rd_req_addr(rd_req_addr[1]),
    .rd_data_valid(rd_data_valid[1]),
    .rd_data(rd_data[1]),
    .wr_valid(wr_valid[1]),
    .wr_ready(wr_ready[1]),
    .wr_addr(wr_addr[1]),
    .wr_lanes(wr_lanes[1]),
    .wr_data(wr_data[1]),
    .bist_en(engine_bist_en),
    .bist_valid(engine_bist_valid[1]),
    .bist_sel(engine_bist_sel),
    .bist_addr(engine_bist_addr),
    .bist_wen(engine_bist_wen),
    .bist_din(engine_bist_din),
    .bist_dout_valid(engine_bist_dout_valid[1]),
    .bist_dout(engine_bist_dout[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  kampar_engine u_engine2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .engine_id(2'd2),
    .seq_start(seq_start),
    .seq_pass(seq_pass),
    .seq_done(seq_done[2]),
    .rd_req_valid(rd_req_valid[2]),
    .rd_req_ready(rd_req_ready[2]),
    .rd_req_addr(rd_req_addr[2]),
    .rd_data_valid(rd_data_valid[2]),
    .rd_data(rd_data[2]),
    .wr_valid(wr_valid[2]),
    .wr_ready(wr_ready[2]),
    .wr_addr(wr_addr[2]),
    .wr_lanes(wr_lanes[2]),
    .wr_data(wr_data[2]),
    .bist_en(engine_bist_en),
    .bist_valid(engine_bist_valid[2]),
    .bist_sel(engine_bist_sel),
    .bist_addr(engine_bist_addr),
    .bist_wen(engine_bist_wen),
    .bist_din(engine_bist_din),
    .bist_dout_valid(engine_bist_dout_valid[2]),
    .bist_dout(engine_bist_dout[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  kampar_engine u_engine3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .engine_id(2'd3),
    .seq_start(seq_start),
    .seq_pass(seq_pass),
    .seq_done(seq_done[3]),
    .rd_req_valid(rd_req_valid[3]),
    .rd_req_ready(rd_req_ready[3]),
    .rd_req_addr(rd_req_addr[3]),
    .rd_data_valid(rd_data_valid[3]),
    .rd_data(rd_data[3]),
    .wr_valid(wr_valid[3]),
    .wr_ready(wr_ready[3]),
    .wr_addr(wr_addr[3]),
    .wr_lanes(wr_lanes[3]),
    .wr_data(wr_data[3]),
    .bist_en(engine_bist_en),
    .bist_valid(engine_bist_valid[3]),
    .bist_sel(engine_bist_sel),
    .bist_addr(engine_bist_addr),
    .bist_wen(engine_bist_wen),
    .bist_din(engine_bist_din),
    .bist_dout_valid(engine_bist_dout_valid[3]),
    .bist_dout(engine_bist_dout[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  // the top's own chains are stitched by the flow
  assign scan_out[ScanChains-1:4*Banks] = '0;

endmodule
