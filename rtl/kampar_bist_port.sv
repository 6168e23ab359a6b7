module kampar_bist_port
  import kampar_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // macro bist port
  input  logic                                 bist_en,
  output logic                                 bist_ready,
  output logic                                 status_ready,
  input  logic                                 bist_valid,
  input  logic [4:0]                           bist_sel,
  input  logic [BufferAddrBits-1:0]            bist_addr,
  input  logic                                 bist_wen,
  input  logic [WordBits-1:0]                  bist_din,
  output logic                                 bist_dout_valid,
  output logic [WordBits-1:0]                  bist_dout,

  // ownership
  input  logic                                 window_idle,
  input  logic                                 axi_alive,
  output logic                                 bist_request,

  // buffer macros through the arbiter
  output logic                                 buffer_valid,
  output logic [2:0]                           buffer_macro,
  output logic [BufferAddrBits-1:0]            buffer_addr,
  output logic                                 buffer_write,
  output logic [WordBits-1:0]                  buffer_data,
  input  logic                                 buffer_read_valid,
  input  logic [WordBits-1:0]                  buffer_read_data,

  // stack macros through the engines
  output logic                                 engine_bist_en,
  output logic [Banks-1:0]                     engine_bist_valid,
  output logic [1:0]                           engine_bist_sel,
  output logic [StackAddrBits-1:0]             engine_bist_addr,
  output logic                                 engine_bist_wen,
  output logic [StackBits-1:0]                 engine_bist_din,
  input  logic [Banks-1:0]                     engine_bist_dout_valid,
  input  logic [Banks-1:0][StackBits-1:0]      engine_bist_dout
);

  localparam int Stages = BistReadLatency - 1;

  logic accept;
  logic ready_next;
  logic request_clk;
  logic [4:0] request_sel;
  logic [Stages-1:0] access_stage;
  logic [Stages-1:0] read_stage;
  logic [Stages-1:0] buffer_stage;
  logic [Stages-1:0] engine_stage;
  logic [Stages-1:0][1:0] engine_index;

  // ownership between windows
  assign ready_next = bist_request && bist_en && window_idle && axi_alive;
  assign accept = bist_valid && bist_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      // held as requested until bist_en is first sampled, so that no window
      // starts in the first cycle after a reset with bist_en high
      bist_request <= 1'b1;
      bist_ready <= 1'b0;
      engine_bist_en <= 1'b0;
    end else begin
      bist_request <= bist_en;
      bist_ready <= ready_next;
      engine_bist_en <= ready_next || bist_ready || (|access_stage);
    end
  end

  // copy of bist_ready for the axi domain, with a synchronous reset so that
  // it changes only on a clock edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_ready <= 1'b0;
    end else begin
      status_ready <= ready_next;
    end
  end

  // request register, shared by the arbiter and the four engines
  kampar_clock_gate u_request_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_sel <= '0;
      buffer_addr <= '0;
      buffer_write <= 1'b0;
      buffer_data <= '0;
    end else begin
      request_sel <= bist_sel;
      buffer_addr <= bist_addr;
      buffer_write <= bist_wen;
      buffer_data <= bist_din;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
      engine_bist_valid <= '0;
    end else begin
      buffer_valid <= accept && (bist_sel[4:3] == 2'b00);
      for (int engine = 0; engine < Banks; engine++) begin
        engine_bist_valid[engine] <= accept && bist_sel[4] && (bist_sel[3:2] == 2'(engine));
      end
    end
  end

  assign buffer_macro = request_sel[2:0];
  assign engine_bist_sel = request_sel[1:0];
  assign engine_bist_addr = buffer_addr[StackAddrBits-1:0];
  assign engine_bist_wen = buffer_write;
  assign engine_bist_din = buffer_data[StackBits-1:0];

  // read return, accepted at t and sampled at t + 5
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_stage <= '0;
      read_stage <= '0;
      buffer_stage <= '0;
      engine_stage <= '0;
      engine_index <= '0;
    end else begin
      access_stage <= {access_stage[Stages-2:0], accept};
      read_stage <= {read_stage[Stages-2:0], accept && !bist_wen};
      buffer_stage <= {buffer_stage[Stages-2:0], bist_sel[4:3] == 2'b00};
      engine_stage <= {engine_stage[Stages-2:0], bist_sel[4]};
      engine_index <= {engine_index[Stages-2:0], bist_sel[3:2]};
    end
  end

  // both words arrive for t + 4: a buffer word from its row stage (t + 1), macro (t + 2)
  // and read-data register (t + 3), a stack word from the engine's input flop, macro and
  // output flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_dout_valid <= 1'b0;
      bist_dout <= '0;
    end else begin
      bist_dout_valid <= read_stage[Stages-1];
      if (read_stage[Stages-1]) begin
        if (buffer_stage[Stages-1]) begin
          bist_dout <= buffer_read_data;
        end else if (engine_stage[Stages-1]) begin
          bist_dout <= {{(WordBits-StackBits){1'b0}}, engine_bist_dout[engine_index[Stages-1]]};
        end else begin
          bist_dout <= '0;
        end
      end
    end
  end

  // gate-level runs start from random state, so the checks wait for the first reset.
  // the assertions are the flag's only load, so synthesis drops it with them
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_applied <= 1'b1;
    end
  end

  buffer_returns: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied)
    buffer_read_valid == (read_stage[Stages-1] && buffer_stage[Stages-1]));

  engine_returns: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied)
    !(read_stage[Stages-1] && engine_stage[Stages-1]) || engine_bist_dout_valid[engine_index[Stages-1]]);

  // an engine returns stack data for its own reads and at no other time
  for (genvar engine = 0; engine < Banks; engine++) begin : gen_engine_check
    engine_quiet: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied)
      !engine_bist_dout_valid[engine]
      || (read_stage[Stages-1] && engine_stage[Stages-1] && (engine_index[Stages-1] == 2'(engine))));
  end

endmodule
