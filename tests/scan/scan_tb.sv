`timescale 1ns/10ps

module scan_tb;

`ifdef SCAN_TOP
  localparam int FirstChain = 16;
  localparam int Chains = 4;
  localparam int Ports = 20;
`else
  localparam int FirstChain = 0;
  localparam int Chains = 4;
  localparam int Ports = 4;
`endif
  localparam int MaxLength = 1000;
  localparam int Checked = 256;
  localparam time Period = 40ns;

  logic clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [Ports-1:0] scan_in = '0;
  wire [Ports-1:0] scan_out;

  always #(Period / 2) clk = ~clk;

  // device under test, every other input at 0 and both resets released
`ifdef SCAN_TOP
  kampar_edt dut (
    .clk(clk),
    .axi_clk(clk),
    .rst_n(1'b1),
    .axi_rst_n(1'b1),
    .edge_valid(1'b0),
    .edge_data(64'd0),
    .edge_last(1'b0),
    .dist_ready(1'b0),
    .s_axi_awvalid(1'b0),
    .s_axi_awaddr(12'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_bready(1'b0),
    .s_axi_arvalid(1'b0),
    .s_axi_araddr(12'd0),
    .s_axi_rready(1'b0),
    .bist_en(1'b0),
    .bist_valid(1'b0),
    .bist_wen(1'b0),
    .bist_sel(5'd0),
    .bist_addr(9'd0),
    .bist_din(64'd0),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  kampar_engine dut (
    .clk(clk),
    .rst_n(1'b1),
    .engine_id(2'd0),
    .seq_start(1'b0),
    .seq_pass(1'b0),
    .rd_req_ready(1'b0),
    .rd_data_valid(1'b0),
    .rd_data(64'd0),
    .wr_ready(1'b0),
    .bist_en(1'b0),
    .bist_valid(1'b0),
    .bist_wen(1'b0),
    .bist_sel(2'd0),
    .bist_addr(8'd0),
    .bist_din(32'd0),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  int expected [Chains];
  int measured [Chains];
  logic [MaxLength+Checked:0] sent [Chains];
  logic [30:0] prbs [Chains];
  int cycles;
  int errors;
  int mismatches;
  int port;
  int length;
  int edges;
  logic out;

  function automatic logic [30:0] prbs_next(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  initial begin
    errors = 0;
    mismatches = 0;
    cycles = 0;

    // expected lengths from the flow's chain report
    for (int chain = 0; chain < Chains; chain++) begin
      length = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", FirstChain + chain), length)) begin
        $display("ERROR: no expected length for chain %0d", FirstChain + chain);
        errors++;
      end
      expected[chain] = length;
      if (expected[chain] > MaxLength) begin
        $display("ERROR: chain %0d: the flow reports %0d flops, more than %0d", FirstChain + chain,
                 expected[chain], MaxLength);
        errors++;
      end else if (expected[chain] > cycles) begin
        cycles = expected[chain];
      end
      measured[chain] = -1;
      prbs[chain] = 31'h2AC5_F00D ^ (31'(chain + 1) << 20);
    end
    cycles += Checked;

    // shift: drive before the rising edge and sample at the falling edge.
    // every chain starts unknown, so its length is the number of rising edges
    // until scan_out first shows a known value.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < Chains; chain++) begin
        port = FirstChain + chain;
        prbs[chain] = prbs_next(prbs[chain]);
        scan_in[port] = prbs[chain][0];
        sent[chain][cycle] = prbs[chain][0];
      end

      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        port = FirstChain + chain;
        edges = cycle + 1;
        out = scan_out[port];
        if (measured[chain] < 0 && !$isunknown(out))
          measured[chain] = edges;
        if (measured[chain] >= 0 && out !== sent[chain][edges - measured[chain]]) begin
          if (mismatches < 10)
            $display("ERROR: chain %0d, edge %0d: scan_out %b, expected %b", port, edges, out,
                     sent[chain][edges - measured[chain]]);
          mismatches++;
        end
      end
    end

    // results
    for (int chain = 0; chain < Chains; chain++) begin
      port = FirstChain + chain;
      if (measured[chain] < 0) begin
        $display("ERROR: chain %0d: scan_out never known in %0d cycles", port, cycles);
        errors++;
      end else begin
        $display("chain %0d: measured %0d flops, expected %0d, %0d bits compared", port, measured[chain],
                 expected[chain], cycles - measured[chain] + 1);
        if (measured[chain] != expected[chain]) begin
          $display("ERROR: chain %0d: length %0d differs from the flow's %0d", port, measured[chain], expected[chain]);
          errors++;
        end
        if (measured[chain] > MaxLength) begin
          $display("ERROR: chain %0d: longer than %0d flops", port, MaxLength);
          errors++;
        end
        if (cycles - measured[chain] + 1 < Checked) begin
          $display("ERROR: chain %0d: only %0d bits compared", port, cycles - measured[chain] + 1);
          errors++;
        end
      end
    end
    errors += mismatches;
    if (errors == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL: %0d errors", errors);
    $finish;
  end

endmodule
