module kampar_engine_read_fifo
  import kampar_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                start,
  input  logic                pass,
  input  logic [1:0]          engine,

  output logic                rd_req_valid,
  input  logic                rd_req_ready,
  output logic [11:0]         rd_req_addr,
  input  logic                rd_data_valid,
  input  logic [WordBits-1:0] rd_data,

  output logic                head_valid,
  output logic [WordBits-1:0] head_data,
  input  logic                head_pop
);

  localparam int CountBits = $clog2(FifoDepth + 1);

  // port registers
  logic                ready_q;
  logic                data_valid_q;
  logic [WordBits-1:0] data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      data_valid_q <= 1'b0;
      data_q <= '0;
    end else begin
      ready_q <= rd_req_ready;
      data_valid_q <= rd_data_valid;
      data_q <= rd_data;
    end
  end

  // request sequence
  logic                 requesting;
  logic [11:0]          index;
  logic                 last_request;
  logic                 launch;
  logic [CountBits-1:0] claimed;

  assign last_request = pass ? index[9:0] == 10'h3FF : index == 12'hFFF;
  assign launch = requesting && ready_q && claimed < CountBits'(FifoDepth);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      requesting <= 1'b0;
      index <= '0;
      rd_req_valid <= 1'b0;
      rd_req_addr <= '0;
    end else begin
      rd_req_valid <= launch;
      if (start) begin
        requesting <= 1'b1;
        index <= '0;
      end else if (launch) begin
        index <= index + 12'd1;
        if (last_request) begin
          requesting <= 1'b0;
        end
      end
      if (launch) begin
        rd_req_addr <= pass ? {index[9:5], engine, index[4:0]} : {index[6:0], index[11:7]};
      end
    end
  end

  // entries held or requested, so that every request has a place to land
  logic [CountBits-1:0]   stored;
  logic [FifoDepth-1:0]   write_select;
  logic [FifoDepth-1:0]   read_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claimed <= '0;
      stored <= '0;
      write_select <= FifoDepth'(1);
      read_select <= FifoDepth'(1);
    end else begin
      claimed <= claimed + CountBits'(launch) - CountBits'(head_pop);
      stored <= stored + CountBits'(data_valid_q) - CountBits'(head_pop);
      if (data_valid_q) begin
        write_select <= {write_select[FifoDepth-2:0], write_select[FifoDepth-1]};
      end
      if (head_pop) begin
        read_select <= {read_select[FifoDepth-2:0], read_select[FifoDepth-1]};
      end
    end
  end

  // entries
  logic [WordBits-1:0] entry [FifoDepth];

  for (genvar i = 0; i < FifoDepth; i++) begin : g_entry
    logic entry_clock;
    logic [WordBits-1:0] content;

    kampar_clock_gate u_gate (
      .clk(clk),
      .enable(data_valid_q && write_select[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        content <= '0;
      end else begin
        content <= data_q;
      end
    end

    assign entry[i] = content;
  end

  assign head_valid = stored != '0;
  always_comb begin
    head_data = '0;
    for (int i = 0; i < FifoDepth; i++) begin
      head_data |= entry[i] & {WordBits{read_select[i]}};
    end
  end

endmodule
