module kampar_latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int EdgeBeats = 2048;
  localparam int DistBeats = 4096;
  localparam int Engines = 4;
  localparam int ScanChains = 20;
  localparam real PeriodNs = 8.47;

  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  logic edge_valid;
  logic edge_ready;
  logic [63:0] edge_data;
  logic edge_last;
  logic dist_valid;
  logic dist_ready;
  logic [63:0] dist_data;
  logic dist_last;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic bist_en;
  logic bist_ready;
  logic bist_valid;
  logic [4:0] bist_sel;
  logic [8:0] bist_addr;
  logic bist_wen;
  logic [63:0] bist_din;
  logic bist_dout_valid;
  logic [63:0] bist_dout;
  logic test_mode;
  logic scan_en;
  logic [ScanChains-1:0] scan_in;
  logic [ScanChains-1:0] scan_out;

  kampar_edt dut (.*);

  // engine ports

  logic [Engines-1:0] seq_start;
  logic [Engines-1:0] seq_pass;
  logic [Engines-1:0] seq_done;
  logic [Engines-1:0] rd_req_valid;
  logic [11:0] rd_req_addr [Engines];
  logic [Engines-1:0] rd_data_valid;
  logic [63:0] rd_data [Engines];
  logic [Engines-1:0] wr_valid;
  logic [11:0] wr_addr [Engines];
  logic [3:0] wr_lanes [Engines];
  logic [63:0] wr_data [Engines];

  assign seq_start = {dut.u_engine3.seq_start, dut.u_engine2.seq_start, dut.u_engine1.seq_start, dut.u_engine0.seq_start};
  assign seq_pass = {dut.u_engine3.seq_pass, dut.u_engine2.seq_pass, dut.u_engine1.seq_pass, dut.u_engine0.seq_pass};
  assign seq_done = {dut.u_engine3.seq_done, dut.u_engine2.seq_done, dut.u_engine1.seq_done, dut.u_engine0.seq_done};
  assign rd_req_valid = {dut.u_engine3.rd_req_valid, dut.u_engine2.rd_req_valid, dut.u_engine1.rd_req_valid,
                         dut.u_engine0.rd_req_valid};
  assign rd_data_valid = {dut.u_engine3.rd_data_valid, dut.u_engine2.rd_data_valid, dut.u_engine1.rd_data_valid,
                          dut.u_engine0.rd_data_valid};
  assign wr_valid = {dut.u_engine3.wr_valid, dut.u_engine2.wr_valid, dut.u_engine1.wr_valid, dut.u_engine0.wr_valid};
  assign rd_req_addr[0] = dut.u_engine0.rd_req_addr;
  assign rd_req_addr[1] = dut.u_engine1.rd_req_addr;
  assign rd_req_addr[2] = dut.u_engine2.rd_req_addr;
  assign rd_req_addr[3] = dut.u_engine3.rd_req_addr;
  assign rd_data[0] = dut.u_engine0.rd_data;
  assign rd_data[1] = dut.u_engine1.rd_data;
  assign rd_data[2] = dut.u_engine2.rd_data;
  assign rd_data[3] = dut.u_engine3.rd_data;
  assign wr_addr[0] = dut.u_engine0.wr_addr;
  assign wr_addr[1] = dut.u_engine1.wr_addr;
  assign wr_addr[2] = dut.u_engine2.wr_addr;
  assign wr_addr[3] = dut.u_engine3.wr_addr;
  assign wr_lanes[0] = dut.u_engine0.wr_lanes;
  assign wr_lanes[1] = dut.u_engine1.wr_lanes;
  assign wr_lanes[2] = dut.u_engine2.wr_lanes;
  assign wr_lanes[3] = dut.u_engine3.wr_lanes;
  assign wr_data[0] = dut.u_engine0.wr_data;
  assign wr_data[1] = dut.u_engine1.wr_data;
  assign wr_data[2] = dut.u_engine2.wr_data;
  assign wr_data[3] = dut.u_engine3.wr_data;

  // clocks, axi_clk rising on alternate clk rising edges

  int unsigned cycle;

  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    cycle = 0;
    forever begin
      #(PeriodNs / 2.0 * 1ns);
      axi_clk = ~axi_clk;
      clk = 1'b1;
      cycle = cycle + 1;
      #(PeriodNs / 2.0 * 1ns);
      clk = 1'b0;
    end
  end

  int error_count;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // scoreboard

  int latency_limit;
  int window_limit;
  logic [63:0] edge_beats [EdgeBeats];
  logic [63:0] dist_beats [DistBeats];
  logic [63:0] buffer [4096];
  bit buffer_written [4096];

  int unsigned request_edge [Engines][$];
  logic [11:0] request_addr [Engines][$];
  int engine_pass [Engines];
  bit pass_running [Engines];
  int requests [Engines];
  int min_latency [Engines][2];
  int max_latency [Engines][2];
  int expected_y [Engines];
  int expected_word [Engines];
  bit pass_reported [Engines][2];

  int edge_beat;
  int dist_beat;
  int dist_mismatches;
  int unsigned first_edge;
  int unsigned last_edge;
  bit window_done;

  // the address an engine must request next, in the documented order
  function automatic logic [11:0] next_address(input int engine);
    if (engine_pass[engine] == 0)
      return {7'(expected_y[engine]), 5'(expected_word[engine])};
    return {7'(engine + 4 * expected_y[engine]), 5'(expected_word[engine])};
  endfunction

  task automatic advance_address(input int engine);
    if (engine_pass[engine] == 0) begin
      expected_y[engine]++;
      if (expected_y[engine] == 128) begin
        expected_y[engine] = 0;
        expected_word[engine]++;
      end
    end else begin
      expected_word[engine]++;
      if (expected_word[engine] == 32) begin
        expected_word[engine] = 0;
        expected_y[engine]++;
      end
    end
  endtask

  always @(negedge clk) begin
    int unsigned sample;
    int latency;
    int pass;
    logic [63:0] merged;
    sample = cycle + 1;

    for (int engine = 0; engine < Engines; engine++) begin
      pass = engine_pass[engine];

      if (seq_start[engine]) begin
        if (pass_running[engine])
          fail($sformatf("engine %0d: seq_start during a pass", engine));
        engine_pass[engine] = seq_pass[engine];
        pass = engine_pass[engine];
        pass_running[engine] = 1'b1;
        requests[engine] = 0;
        expected_y[engine] = 0;
        expected_word[engine] = 0;
      end

      // every sampled request is one request, launched the edge before
      if (rd_req_valid[engine]) begin
        if (!pass_running[engine])
          fail($sformatf("engine %0d: read request outside a pass", engine));
        if (rd_req_addr[engine] != next_address(engine))
          fail($sformatf("engine %0d pass %0d: request %03h, expected %03h", engine, pass, rd_req_addr[engine],
                         next_address(engine)));
        advance_address(engine);
        request_edge[engine].push_back(sample - 1);
        request_addr[engine].push_back(rd_req_addr[engine]);
        requests[engine]++;
      end

      if (rd_data_valid[engine]) begin
        if (request_edge[engine].size() == 0)
          fail($sformatf("engine %0d: read data with no request outstanding", engine));
        else begin
          latency = int'(sample - request_edge[engine].pop_front());
          if (latency < min_latency[engine][pass])
            min_latency[engine][pass] = latency;
          if (latency > max_latency[engine][pass])
            max_latency[engine][pass] = latency;
          merged = buffer[request_addr[engine][0]];
          if (pass == 1 && buffer_written[request_addr[engine][0]] && rd_data[engine] !== merged)
            fail($sformatf("engine %0d: row-pass data for %03h is %016h, written %016h", engine,
                           request_addr[engine][0], rd_data[engine], merged));
          void'(request_addr[engine].pop_front());
        end
      end

      if (wr_valid[engine]) begin
        for (int lane = 0; lane < 4; lane++)
          if (wr_lanes[engine][lane])
            buffer[wr_addr[engine]][16 * lane +: 16] = wr_data[engine][16 * lane +: 16];
        buffer_written[wr_addr[engine]] = 1'b1;
      end

      if (seq_done[engine]) begin
        if (request_edge[engine].size() != 0)
          fail($sformatf("engine %0d pass %0d: %0d reads not served at seq_done", engine, pass,
                         request_edge[engine].size()));
        if (requests[engine] != (pass == 0 ? 4096 : 1024))
          fail($sformatf("engine %0d pass %0d: %0d requests", engine, pass, requests[engine]));
        pass_running[engine] = 1'b0;
        pass_reported[engine][pass] = 1'b1;
      end
    end

    if (edge_valid && edge_ready) begin
      if (edge_beat == 0)
        first_edge = sample;
      edge_beat++;
    end
    if (dist_valid && dist_ready && !window_done) begin
      if (dist_data !== dist_beats[dist_beat])
        dist_mismatches++;
      dist_beat++;
      if (dist_beat == DistBeats) begin
        last_edge = sample;
        window_done = 1'b1;
      end
    end
  end

  task automatic drive_inputs();
    #(PeriodNs / 4.0 * 1ns);
    if (edge_beat >= EdgeBeats)
      edge_valid = 1'b0;
    else begin
      edge_data = edge_beats[edge_beat];
      edge_last = edge_beat == EdgeBeats - 1;
    end
  endtask

  initial begin
    int unsigned window_cycles;
    int watchdog;
    error_count = 0;
    latency_limit = 4;
    window_limit = 28000;
    void'($value$plusargs("latency_limit=%d", latency_limit));
    void'($value$plusargs("window_limit=%d", window_limit));
    $readmemh("tests/cases/workload.edge.hex", edge_beats);
    $readmemh("tests/cases/workload.dist.hex", dist_beats);
    for (int engine = 0; engine < Engines; engine++) begin
      engine_pass[engine] = 0;
      pass_running[engine] = 1'b0;
      requests[engine] = 0;
      expected_y[engine] = 0;
      expected_word[engine] = 0;
      for (int pass = 0; pass < 2; pass++) begin
        min_latency[engine][pass] = 1 << 30;
        max_latency[engine][pass] = 0;
        pass_reported[engine][pass] = 1'b0;
      end
    end
    for (int address = 0; address < 4096; address++) begin
      buffer[address] = 64'd0;
      buffer_written[address] = 1'b0;
    end
    edge_beat = 0;
    dist_beat = 0;
    dist_mismatches = 0;
    first_edge = 0;
    last_edge = 0;
    window_done = 1'b0;

    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    edge_valid = 1'b0;
    edge_data = 64'd0;
    edge_last = 1'b0;
    dist_ready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 12'd0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'd0;
    s_axi_wstrb = 4'h0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'd0;
    s_axi_rready = 1'b1;
    bist_en = 1'b0;
    bist_valid = 1'b0;
    bist_sel = 5'd0;
    bist_addr = 9'd0;
    bist_wen = 1'b0;
    bist_din = 64'd0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    repeat (10) @(posedge clk);
    #(PeriodNs / 4.0 * 1ns);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    edge_valid = 1'b1;
    edge_data = edge_beats[0];

    watchdog = 0;
    while (!window_done && watchdog < 100000) begin
      @(posedge clk);
      drive_inputs();
      watchdog++;
    end
    if (!window_done)
      fail("window did not finish");

    for (int engine = 0; engine < Engines; engine++)
      for (int pass = 0; pass < 2; pass++) begin
        if (!pass_reported[engine][pass])
          fail($sformatf("engine %0d pass %0d never finished", engine, pass));
        $display("read_latency engine %0d pass %0d = %0d cycles (largest with contention %0d)", engine, pass,
                 min_latency[engine][pass], max_latency[engine][pass]);
        if (min_latency[engine][pass] > latency_limit)
          fail($sformatf("engine %0d pass %0d: read latency %0d cycles, limit %0d", engine, pass,
                         min_latency[engine][pass], latency_limit));
      end
    window_cycles = last_edge - first_edge;
    $display("window_cycles %0d", window_cycles);
    if (window_cycles > window_limit)
      fail($sformatf("window time %0d cycles, limit %0d", window_cycles, window_limit));
    if (dist_mismatches != 0)
      fail($sformatf("%0d distance beats differ from the workload case", dist_mismatches));

    if (error_count != 0) begin
      $display("LATENCY TEST FAIL");
      $fatal(1, "%0d errors", error_count);
    end
    $display("LATENCY TEST PASS");
    $finish;
  end

endmodule
