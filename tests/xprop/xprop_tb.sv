`timescale 1ns/1ps

module xprop_tb;

  localparam realtime Period = 8.47;
  localparam int ResetCycles = 4;
  localparam int Cycles = 600;
  localparam int CheckFrom = 2;

  logic clk;
  logic axi_clk;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic edge_valid = 1'b0;
  logic [63:0] edge_data = '0;
  logic edge_last = 1'b0;
  logic dist_ready = 1'b1;
  logic s_axi_awvalid = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bready = 1'b1;
  logic s_axi_arvalid = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rready = 1'b1;
  logic bist_en = 1'b0;
  logic bist_valid = 1'b0;
  logic [4:0] bist_sel = '0;
  logic [8:0] bist_addr = '0;
  logic bist_wen = 1'b0;
  logic [63:0] bist_din = '0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;

  wire edge_ready;
  wire dist_valid;
  wire [63:0] dist_data;
  wire dist_last;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire bist_ready;
  wire bist_dout_valid;
  wire [63:0] bist_dout;
  wire [19:0] scan_out;

  kampar_edt dut (.*);

  // axi_clk rises with every second rising edge of clk, in the same step
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(Period / 2);
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(Period / 2);
      clk = 1'b0;
    end
  end

  int core_edges = 0;
  int axi_edges = 0;
  int unknowns = 0;
  int errors = 0;
  int reads = 0;
  int beats = 0;
  int seed = 7;

  always @(posedge clk) core_edges <= core_edges + 1;
  always @(posedge axi_clk) axi_edges <= axi_edges + 1;

  // Both pins are low from the start, so edge 1 of each clock samples them low
  // and outputs must be known at edge 3. The check runs at the falling edge
  // of clk from edge 2 on, by fixed count, so that a run without a reset
  // fails instead of waiting for one.
  always @(negedge clk) begin
    if (core_edges >= CheckFrom)
      check("clk", {edge_ready, dist_valid, dist_last, bist_ready, bist_dout_valid, scan_out});
    if (axi_edges >= CheckFrom)
      check("axi_clk", {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid});
  end

  task automatic check(string domain, logic [24:0] outputs);
    if ($isunknown(outputs)) begin
      if (unknowns < 10)
        $display("ERROR: %0.1f ns, %s edge %0d: unknown control output, edge_ready dist_valid dist_last bist_ready bist_dout_valid %b%b%b%b%b scan_out %b awready wready bvalid arready rvalid %b%b%b%b%b",
                 $realtime, domain, domain == "clk" ? core_edges : axi_edges, edge_ready, dist_valid,
                 dist_last, bist_ready, bist_dout_valid, scan_out, s_axi_awready, s_axi_wready,
                 s_axi_bvalid, s_axi_arready, s_axi_rvalid);
      unknowns++;
    end
  endtask

  // reads one register, with a time-out
  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    @(negedge axi_clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    for (int wait_cycles = 0; wait_cycles < 20; wait_cycles++) begin
      @(posedge axi_clk);
      if (s_axi_arready === 1'b1)
        break;
    end
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    data = 'x;
    for (int wait_cycles = 0; wait_cycles < 20; wait_cycles++) begin
      @(posedge axi_clk);
      if (s_axi_rvalid === 1'b1) begin
        data = s_axi_rdata;
        break;
      end
    end
    reads++;
  endtask

  // first beats of a window, held until accepted
  task automatic edge_beats(int count);
    for (int beat = 0; beat < count; beat++) begin
      @(negedge clk);
      edge_valid = 1'b1;
      edge_data = {$random(seed), $random(seed)} & 64'h7F7F_7F7F_7F7F_7F7F;
      for (int wait_cycles = 0; wait_cycles < 40; wait_cycles++) begin
        @(posedge clk);
        if (edge_ready === 1'b1)
          break;
      end
      if (edge_ready === 1'b1)
        beats++;
    end
    @(negedge clk);
    edge_valid = 1'b0;
  endtask

  logic [31:0] data;
  int reset_cycles;

  initial begin
    reset_cycles = ResetCycles;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));

    // both resets at their minimum length, both clocks running
    if (reset_cycles == 0) begin
      rst_n = 1'b1;
      axi_rst_n = 1'b1;
    end
    fork
      begin
        repeat (reset_cycles) @(posedge clk);
        #1 rst_n = 1'b1;
      end
      begin
        repeat (reset_cycles) @(posedge axi_clk);
        #1 axi_rst_n = 1'b1;
      end
    join
    repeat (4) @(posedge axi_clk);

    // register read and the start of a window
    axi_read(12'h000, data);
    if (data !== 32'h4B45_4454) begin
      $display("ERROR: ID read %h", data);
      errors++;
    end
    edge_beats(48);
    axi_read(12'h008, data);
    $display("STATUS during load %h", data);

    // core reset alone in mid-window, then the AXI reset alone
    @(negedge clk);
    rst_n = 1'b0;
    repeat (ResetCycles) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (8) @(posedge clk);
    @(negedge axi_clk);
    axi_rst_n = 1'b0;
    repeat (ResetCycles) @(posedge axi_clk);
    #1 axi_rst_n = 1'b1;
    repeat (4) @(posedge axi_clk);

    axi_read(12'h004, data);
    if (data !== 32'h0000_0001) begin
      $display("ERROR: CTRL read %h after the AXI reset", data);
      errors++;
    end
    edge_beats(32);

    while (core_edges < Cycles)
      @(posedge clk);
    $display("%0d clk cycles, %0d register reads, %0d edge beats accepted, %0d unknown samples",
             core_edges, reads, beats, unknowns);
    if (unknowns == 0 && errors == 0 && beats == 80 && reads == 3)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL");
    $finish;
  end

endmodule
