module kampar_axi_regs
  import kampar_pkg::*;
(
  input  logic        axi_clk,
  input  logic        rst_n,

  // axi4-lite slave
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // core domain, sampled directly on the synchronous axi_clk edge
  input  logic        core_alive,
  input  phase_t      core_phase,
  input  logic        core_bist_ready,
  input  logic        event_toggle,
  input  logic [23:0] event_cycles,
  input  logic [1:0]  event_errors,

  output logic        ctrl_enable,
  output logic        axi_alive
);

  localparam logic [31:0] BlockId = 32'h4B45_4454;

  localparam logic [9:0] IdIndex = 10'd0;
  localparam logic [9:0] CtrlIndex = 10'd1;
  localparam logic [9:0] StatusIndex = 10'd2;
  localparam logic [9:0] CyclesIndex = 10'd3;
  localparam logic [9:0] CountIndex = 10'd4;
  localparam logic [9:0] ErrorIndex = 10'd5;

  logic [23:0] window_cycles;
  logic [15:0] window_count;
  logic [1:0] error_flags;

  // own reset state for the core, from flops without asynchronous clear. it
  // falls with the synchronized reset and rises one edge after its release.
  logic released;

  always_ff @(posedge axi_clk) begin
    released <= rst_n;
  end

  assign axi_alive = rst_n && released;

  // window event from the core
  // the previous value has no reset, so it follows the toggle through either reset and
  // a reset never looks like an event. a change counts only once the two have matched.
  logic event_previous;
  logic event_armed;
  logic event_fire;

  always_ff @(posedge axi_clk) begin
    event_previous <= event_toggle;
  end

  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_armed <= 1'b0;
    end else begin
      event_armed <= core_alive && (event_armed || (event_toggle == event_previous));
    end
  end

  assign event_fire = event_armed && core_alive && (event_toggle != event_previous);

  // write channel, one write at a time
  logic aw_full;
  logic w_full;
  logic [9:0] write_index;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic write_go;
  logic aw_full_next;
  logic w_full_next;
  logic bvalid_next;

  assign write_go = aw_full && w_full;
  assign aw_full_next = (aw_full && !write_go) || (s_axi_awvalid && s_axi_awready);
  assign w_full_next = (w_full && !write_go) || (s_axi_wvalid && s_axi_wready);
  assign bvalid_next = write_go || (s_axi_bvalid && !s_axi_bready);

  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      write_index <= '0;
      write_data <= '0;
      write_strobe <= '0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      s_axi_awready <= !aw_full_next && !bvalid_next;
      s_axi_wready <= !w_full_next && !bvalid_next;
      s_axi_bvalid <= bvalid_next;
      if (s_axi_awvalid && s_axi_awready) begin
        write_index <= s_axi_awaddr[11:2];
      end
      if (s_axi_wvalid && s_axi_wready) begin
        write_data <= s_axi_wdata;
        write_strobe <= s_axi_wstrb;
      end
    end
  end

  assign s_axi_bresp = 2'b00;

  // registers
  logic error_clear_write;
  logic [1:0] error_clear;

  assign error_clear_write = write_go && (write_index == ErrorIndex) && write_strobe[0];
  assign error_clear = error_clear_write ? write_data[1:0] : 2'b00;

  // the core reads ctrl_enable, so its reset is synchronous and it changes
  // only on a clock edge
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b1;
    end else if (write_go && (write_index == CtrlIndex) && write_strobe[0]) begin
      ctrl_enable <= write_data[0];
    end
  end

  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_cycles <= '0;
      window_count <= '0;
      error_flags <= '0;
    end else begin
      if (event_fire) begin
        window_cycles <= event_cycles;
        window_count <= window_count + 16'd1;
      end
      error_flags <= (error_flags & ~error_clear) | (event_fire ? event_errors : 2'b00);
    end
  end

  // read channel, after any write done in the same cycle
  logic ar_full;
  logic [9:0] read_index;
  logic read_go;
  logic ar_full_next;
  logic [31:0] status;
  logic [31:0] read_value;

  assign read_go = ar_full && !s_axi_rvalid && !write_go;
  assign ar_full_next = (ar_full && !read_go) || (s_axi_arvalid && s_axi_arready);

  assign status = core_alive
      ? {26'd0, 1'b0, core_bist_ready, core_phase, core_phase != PhaseIdle}
      : {26'd0, 1'b1, 5'd0};

  always_comb begin
    case (read_index)
      IdIndex: read_value = BlockId;
      CtrlIndex: read_value = {31'd0, ctrl_enable};
      StatusIndex: read_value = status;
      CyclesIndex: read_value = {8'd0, window_cycles};
      CountIndex: read_value = {16'd0, window_count};
      ErrorIndex: read_value = {30'd0, error_flags};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_full <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= '0;
      read_index <= '0;
    end else begin
      ar_full <= ar_full_next;
      s_axi_arready <= !ar_full_next;
      if (s_axi_arvalid && s_axi_arready) begin
        read_index <= s_axi_araddr[11:2];
      end
      if (read_go) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rdata <= read_value;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  assign s_axi_rresp = 2'b00;

endmodule
