module kampar_engine
  import kampar_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [1:0]                  engine_id,

  input  logic                        seq_start,
  input  logic                        seq_pass,
  output logic                        seq_done,

  output logic                        rd_req_valid,
  input  logic                        rd_req_ready,
  output logic [AddrBits-1:0]         rd_req_addr,
  input  logic                        rd_data_valid,
  input  logic [WordBits-1:0]         rd_data,

  output logic                        wr_valid,
  input  logic                        wr_ready,
  output logic [AddrBits-1:0]         wr_addr,
  output logic [LanesPerWord-1:0]     wr_lanes,
  output logic [WordBits-1:0]         wr_data,

  input  logic                        bist_en,
  input  logic                        bist_valid,
  input  logic [1:0]                  bist_sel,
  input  logic [StackAddrBits-1:0]    bist_addr,
  input  logic                        bist_wen,
  input  logic [StackBits-1:0]        bist_din,
  output logic                        bist_dout_valid,
  output logic [StackBits-1:0]        bist_dout,

  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [EngineScanChains-1:0] scan_in,
  output logic [EngineScanChains-1:0] scan_out
);

  // chains are stitched in the layout flow
  assign scan_out = '0;

  // sequencer port registers
  logic       start_q;
  logic       pass_q;
  logic [1:0] engine;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      pass_q <= 1'b0;
      engine <= '0;
    end else begin
      start_q <= seq_start;
      pass_q <= seq_pass;
      engine <= engine_id;
    end
  end

  // pass and line sequence
  logic       active;
  logic       pass;
  logic       pass_start;
  logic       build_owned;
  logic [4:0] build_line;
  logic       stack_select;
  logic       step;
  logic       line_begin;
  logic       finish;

  logic       line_done;
  logic [7:0] line_entries;
  logic       fill_idle;
  logic       drained;

  // a line moves from the build to the fill once the fill has finished the one before
  assign pass_start = start_q && !active;
  assign step = active && build_owned && line_done && fill_idle;
  assign line_begin = pass_start || (step && build_line != 5'd31);
  assign finish = active && !build_owned && fill_idle && drained;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      pass <= 1'b0;
      build_owned <= 1'b0;
      build_line <= '0;
      stack_select <= 1'b0;
      seq_done <= 1'b0;
    end else begin
      seq_done <= finish;
      if (pass_start) begin
        active <= 1'b1;
        pass <= pass_q;
        build_owned <= 1'b1;
        build_line <= '0;
        stack_select <= 1'b0;
      end else if (step) begin
        stack_select <= !stack_select;
        build_line <= build_line + 5'd1;
        if (build_line == 5'd31) begin
          build_owned <= 1'b0;
        end
      end else if (finish) begin
        active <= 1'b0;
      end
    end
  end

  // read requests and read FIFO
  logic                head_valid;
  logic [WordBits-1:0] head_data;
  logic                head_pop;

  kampar_engine_read_fifo u_read_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(pass_start),
    .pass(pass),
    .engine(engine),
    .rd_req_valid(rd_req_valid),
    .rd_req_ready(rd_req_ready),
    .rd_req_addr(rd_req_addr),
    .rd_data_valid(rd_data_valid),
    .rd_data(rd_data),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_pop(head_pop)
  );

  // pixels
  logic        pixel_valid;
  logic        pixel_edge;
  logic        pixel_last;
  logic [6:0]  pixel_position;
  logic [6:0]  pixel_dy;
  logic [5:0]  pixel_orient;
  logic [14:0] pixel_height;
  logic [6:0]  next_position;
  logic        pixel_take;

  kampar_engine_unpack u_unpack (
    .clk(clk),
    .rst_n(rst_n),
    .start(pass_start),
    .pass(pass),
    .engine(engine),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_pop(head_pop),
    .pixel_valid(pixel_valid),
    .pixel_edge(pixel_edge),
    .pixel_last(pixel_last),
    .pixel_position(pixel_position),
    .pixel_dy(pixel_dy),
    .pixel_orient(pixel_orient),
    .pixel_height(pixel_height),
    .next_position(next_position),
    .pixel_take(pixel_take)
  );

  // envelope build
  logic        spill_valid;
  logic [7:0]  spill_address;
  logic [31:0] spill_data;
  logic        refill_valid;
  logic [7:0]  refill_address;
  logic [31:0] refill_data;

  kampar_engine_build u_build (
    .clk(clk),
    .rst_n(rst_n),
    .line_begin(line_begin),
    .line_done(line_done),
    .line_entries(line_entries),
    .pixel_valid(pixel_valid),
    .pixel_edge(pixel_edge),
    .pixel_last(pixel_last),
    .pixel_position(pixel_position),
    .pixel_dy(pixel_dy),
    .pixel_orient(pixel_orient),
    .pixel_height(pixel_height),
    .next_position(next_position),
    .pixel_take(pixel_take),
    .spill_valid(spill_valid),
    .spill_address(spill_address),
    .spill_data(spill_data),
    .refill_valid(refill_valid),
    .refill_address(refill_address),
    .refill_data(refill_data)
  );

  // fill sweep
  logic        fill_valid;
  logic [7:0]  fill_address;
  logic [31:0] fill_data;
  logic        space;
  logic        reserve;
  logic        out_valid;
  logic [6:0]  out_position;
  logic [4:0]  out_line;
  logic [15:0] out_value;

  kampar_engine_fill u_fill (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pass(pass),
    .fill_begin(step),
    .fill_entries(line_entries),
    .fill_line(build_line),
    .fill_idle(fill_idle),
    .read_valid(fill_valid),
    .read_address(fill_address),
    .read_data(fill_data),
    .space(space),
    .reserve(reserve),
    .pixel_valid(out_valid),
    .pixel_position(out_position),
    .pixel_line(out_line),
    .pixel_value(out_value)
  );

  // write-back
  logic        word_valid;
  logic [11:0] word_addr;
  logic [3:0]  word_lanes;
  logic [63:0] word_data;

  kampar_engine_pack u_pack (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pass(pass),
    .engine(engine),
    .pixel_valid(out_valid),
    .pixel_position(out_position),
    .pixel_line(out_line),
    .pixel_value(out_value),
    .word_valid(word_valid),
    .word_addr(word_addr),
    .word_lanes(word_lanes),
    .word_data(word_data)
  );

  kampar_engine_write_fifo u_write_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .reserve(reserve),
    .space(space),
    .drained(drained),
    .push(word_valid),
    .push_addr(word_addr),
    .push_lanes(word_lanes),
    .push_data(word_data),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_addr(wr_addr),
    .wr_lanes(wr_lanes),
    .wr_data(wr_data)
  );

  // stack macros and BIST access
  logic [1:0]       a_enable;
  logic [1:0]       a_write;
  logic [1:0][7:0]  a_addr;
  logic [1:0][31:0] a_din;
  logic [1:0][31:0] a_dout;
  logic [1:0]       b_enable;
  logic [1:0]       b_write;
  logic [1:0][7:0]  b_addr;
  logic [1:0][31:0] b_din;
  logic [1:0][31:0] b_dout;

  kampar_engine_bist u_bist (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .bist_en(bist_en),
    .bist_valid(bist_valid),
    .bist_sel(bist_sel),
    .bist_addr(bist_addr),
    .bist_wen(bist_wen),
    .bist_din(bist_din),
    .bist_dout_valid(bist_dout_valid),
    .bist_dout(bist_dout),
    .stack_select(stack_select),
    .spill_valid(spill_valid),
    .spill_address(spill_address),
    .spill_data(spill_data),
    .refill_valid(refill_valid),
    .refill_address(refill_address),
    .fill_valid(fill_valid),
    .fill_address(fill_address),
    .refill_data(refill_data),
    .fill_data(fill_data),
    .a_enable(a_enable),
    .a_write(a_write),
    .a_addr(a_addr),
    .a_din(a_din),
    .a_dout(a_dout),
    .b_enable(b_enable),
    .b_write(b_write),
    .b_addr(b_addr),
    .b_din(b_din),
    .b_dout(b_dout)
  );

  kampar_sram_256x32 u_stack0 (
    .clk(clk),
    .a_enable(a_enable[0]),
    .a_write(a_write[0]),
    .a_addr(a_addr[0]),
    .a_din(a_din[0]),
    .a_dout(a_dout[0]),
    .b_enable(b_enable[0]),
    .b_write(b_write[0]),
    .b_addr(b_addr[0]),
    .b_din(b_din[0]),
    .b_dout(b_dout[0])
  );

  kampar_sram_256x32 u_stack1 (
    .clk(clk),
    .a_enable(a_enable[1]),
    .a_write(a_write[1]),
    .a_addr(a_addr[1]),
    .a_din(a_din[1]),
    .a_dout(a_dout[1]),
    .b_enable(b_enable[1]),
    .b_write(b_write[1]),
    .b_addr(b_addr[1]),
    .b_din(b_din[1]),
    .b_dout(b_dout[1])
  );

endmodule
