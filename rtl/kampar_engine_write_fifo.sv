module kampar_engine_write_fifo
  import kampar_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reserve,
  output logic        space,
  output logic        drained,

  input  logic        push,
  input  logic [11:0] push_addr,
  input  logic [3:0]  push_lanes,
  input  logic [63:0] push_data,

  output logic        wr_valid,
  input  logic        wr_ready,
  output logic [11:0] wr_addr,
  output logic [3:0]  wr_lanes,
  output logic [63:0] wr_data
);

  localparam int CountBits = $clog2(FifoDepth + 1);
  localparam int EntryBits = 12 + 4 + 64;

  logic                   ready_q;
  logic                   launch;
  logic [CountBits-1:0]   reserved;
  logic [CountBits-1:0]   stored;
  logic [FifoDepth-1:0]   write_select;
  logic [FifoDepth-1:0]   read_select;
  logic [EntryBits-1:0]   entry [FifoDepth];

  // a word is reserved when the fill sweep commits to it and released at launch
  assign space = reserved < CountBits'(FifoDepth);
  assign drained = reserved == '0;
  assign launch = ready_q && stored != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      reserved <= '0;
      stored <= '0;
      write_select <= FifoDepth'(1);
      read_select <= FifoDepth'(1);
      wr_valid <= 1'b0;
    end else begin
      ready_q <= wr_ready;
      reserved <= reserved + CountBits'(reserve) - CountBits'(launch);
      stored <= stored + CountBits'(push) - CountBits'(launch);
      if (push) begin
        write_select <= {write_select[FifoDepth-2:0], write_select[FifoDepth-1]};
      end
      if (launch) begin
        read_select <= {read_select[FifoDepth-2:0], read_select[FifoDepth-1]};
      end
      wr_valid <= launch;
    end
  end

  // entries
  for (genvar i = 0; i < FifoDepth; i++) begin : g_entry
    logic entry_clock;
    logic [EntryBits-1:0] content;

    kampar_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_select[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        content <= '0;
      end else begin
        content <= {push_addr, push_lanes, push_data};
      end
    end

    assign entry[i] = content;
  end

  // head entry
  logic [EntryBits-1:0] head_entry;

  always_comb begin
    head_entry = '0;
    for (int i = 0; i < FifoDepth; i++) begin
      head_entry |= entry[i] & {EntryBits{read_select[i]}};
    end
  end

  // port registers
  logic output_clock;

  kampar_clock_gate u_output_gate (
    .clk(clk),
    .enable(launch),
    .test_enable(scan_en),
    .gated_clk(output_clock)
  );

  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      wr_addr <= '0;
      wr_lanes <= '0;
      wr_data <= '0;
    end else begin
      {wr_addr, wr_lanes, wr_data} <= head_entry;
    end
  end

endmodule
