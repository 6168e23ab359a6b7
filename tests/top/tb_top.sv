`timescale 1ns / 1ps

module tb_top;
  import kampar_pkg::*;
  import top_test_pkg::*;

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

  // register offsets
  localparam logic [11:0] RegId = 12'h000;
  localparam logic [11:0] RegCtrl = 12'h004;
  localparam logic [11:0] RegStatus = 12'h008;
  localparam logic [11:0] RegCycles = 12'h00C;
  localparam logic [11:0] RegCount = 12'h010;
  localparam logic [11:0] RegError = 12'h014;

  int errors = 0;
  int cycle = 0;
  string test_name;

  // axi_clk rises on every second rising edge of clk, set in the same step to avoid races
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #5;
      clk = 1'b1;
      axi_clk = !axi_clk;
      #5;
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string message);
    if (!checks_on) return;
    if (errors < 50) $display("ERROR %s: %s (cycle %0d)", test_name, message, cycle);
    errors++;
  endtask

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // buffer access monitor
  int ingest_writes;
  int column_writes;
  int row_writes;
  int column_reads;
  int row_reads;
  int packer_reads;
  int bist_accesses;
  int unowned_accesses;

  function automatic void clear_accesses();
    ingest_writes = 0;
    column_writes = 0;
    row_writes = 0;
    column_reads = 0;
    row_reads = 0;
    packer_reads = 0;
    bist_accesses = 0;
    unowned_accesses = 0;
  endfunction

  always @(posedge clk) begin
    logic [7:0] enable;
    logic [7:0] write;
    enable = dut.u_tile_buffer.pin_enable;
    write = dut.u_tile_buffer.macro_write;
    for (int macro = 0; macro < 8; macro++) begin
      if (enable[macro]) begin
        int sources;
        sources = int'(dut.u_bank_arbiter.ingest_hit[macro]) + int'(dut.u_bank_arbiter.bist_hit[macro])
            + int'(dut.u_bank_arbiter.packer_hit[macro]) + int'(dut.u_bank_arbiter.write_hit[macro])
            + int'(dut.u_bank_arbiter.read_hit[macro]);
        if (sources != 1) begin
          fail($sformatf("macro %0d has %0d accesses in one cycle", macro, sources));
        end
        if (dut.u_bank_arbiter.ingest_hit[macro]) ingest_writes++;
        else if (dut.u_bank_arbiter.bist_hit[macro]) bist_accesses++;
        else if (dut.u_bank_arbiter.packer_hit[macro]) packer_reads++;
        else if (dut.u_bank_arbiter.write_hit[macro] && dut.row_pass) row_writes++;
        else if (dut.u_bank_arbiter.write_hit[macro]) column_writes++;
        else if (dut.row_pass) row_reads++;
        else column_reads++;
        if (dut.u_bank_arbiter.bist_hit[macro] && !dut.bist_ready && !dut.u_bist_port.access_stage[0]) begin
          unowned_accesses++;
        end
      end
    end
    if (test_mode === 1'b0 && (enable & ~write & ~(dut.u_bank_arbiter.read_column | dut.u_bank_arbiter.read_row
        | dut.u_bank_arbiter.read_packer | dut.u_bank_arbiter.read_bist)) != 0) begin
      fail("read without a destination");
    end
  end

  // streams
  bit stream_abort;
  int first_edge;
  int last_edge;
  bit last_edge_axi;
  int beats_received;

  task automatic make_image(int density);
    for (int y = 0; y < 128; y++) begin
      for (int x = 0; x < 128; x++) begin
        logic [7:0] value;
        value = 8'($urandom);
        value[7] = ($urandom_range(99) < density);
        edge_image[y][x] = value;
      end
    end
  endtask

  // last_mode: 0 normal, 1 an early edge_last, 2 edge_last missing
  task automatic drive_edges(int gap_percent, int last_mode);
    int early_beat;
    early_beat = $urandom_range(2046);
    for (int beat = 0; beat < EdgeBeats; beat++) begin
      while (gap_percent != 0 && $urandom_range(99) < gap_percent && !stream_abort) begin
        edge_valid = 1'b0;
        clocks(1);
      end
      if (stream_abort) break;
      edge_valid = 1'b1;
      for (int pixel = 0; pixel < 8; pixel++) begin
        edge_data[8*pixel +: 8] = edge_image[beat / 16][8 * (beat % 16) + pixel];
      end
      edge_last = (beat == EdgeBeats - 1);
      if (last_mode == 1 && beat == early_beat) edge_last = 1'b1;
      if (last_mode == 2 && beat == EdgeBeats - 1) edge_last = 1'b0;
      @(posedge clk);
      while (!edge_ready && !stream_abort) @(posedge clk);
      if (beat == 0) first_edge = cycle;
      #1;
    end
    edge_valid = 1'b0;
    edge_last = 1'b0;
  endtask

  task automatic sink_distances(int ready_percent);
    logic held_valid;
    logic [63:0] held_data;
    logic held_last;
    held_valid = 1'b0;
    beats_received = 0;
    dist_ready = ($urandom_range(99) < ready_percent);
    while (beats_received < DistBeats && !stream_abort) begin
      @(posedge clk);
      if (held_valid && (!dist_valid || dist_data !== held_data || dist_last !== held_last)) begin
        fail("distance beat changed while stalled");
      end
      held_valid = dist_valid && !dist_ready;
      held_data = dist_data;
      held_last = dist_last;
      if (dist_valid && dist_ready) begin
        int y;
        int x;
        y = beats_received / 32;
        x = 4 * (beats_received % 32);
        for (int lane = 0; lane < 4; lane++) begin
          if (dist_data[16*lane +: 16] !== final_pixel(x + lane, y)) begin
            fail($sformatf("beat %0d lane %0d is %h, expected %h", beats_received, lane,
                           dist_data[16*lane +: 16], final_pixel(x + lane, y)));
          end
        end
        if (dist_last !== (beats_received == DistBeats - 1)) begin
          fail($sformatf("dist_last %b on beat %0d", dist_last, beats_received));
        end
        beats_received++;
        if (beats_received == DistBeats) begin
          last_edge = cycle;
          last_edge_axi = axi_clk;
        end
      end
      #1;
      dist_ready = ($urandom_range(99) < ready_percent);
    end
    #1;
    dist_ready = 1'b0;
  endtask

  task automatic run_window(int gap_percent, int ready_percent, int last_mode);
    clear_accesses();
    clear_statistics();
    stream_abort = 0;
    first_edge = -1;
    last_edge = -1;
    fork
      drive_edges(gap_percent, last_mode);
      sink_distances(ready_percent);
    join
  endtask

  task automatic check_window_accesses();
    if (ingest_writes != 4096) fail($sformatf("%0d load writes", ingest_writes));
    if (column_reads != 4096) fail($sformatf("%0d column reads", column_reads));
    if (column_writes != 4096) fail($sformatf("%0d column writes", column_writes));
    if (row_reads != 4096) fail($sformatf("%0d row reads", row_reads));
    if (row_writes != 4096) fail($sformatf("%0d row writes", row_writes));
    if (packer_reads != 4096) fail($sformatf("%0d drain reads", packer_reads));
    if (bist_accesses != 0) fail($sformatf("%0d bist accesses in a window", bist_accesses));
    for (int pass = 0; pass < 2; pass++) begin
      for (int engine = 0; engine < 4; engine++) begin
        int expected;
        expected = pass ? 1024 : 4096;
        if (latency_count[pass][engine] != expected) begin
          fail($sformatf("engine %0d pass %0d got %0d words", engine, pass, latency_count[pass][engine]));
        end
        if (latency_min[pass][engine] < 4) begin
          fail($sformatf("engine %0d pass %0d latency %0d", engine, pass, latency_min[pass][engine]));
        end
      end
    end
  endtask

  // axi4-lite
  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe = 4'hF, int order = 0);
    bit address_done;
    bit data_done;
    address_done = 0;
    data_done = 0;
    @(posedge axi_clk);
    #1;
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = (order != 2);
    s_axi_wvalid = (order != 1);
    while (!(address_done && data_done)) begin
      @(posedge axi_clk);
      if (s_axi_awvalid && s_axi_awready) address_done = 1;
      if (s_axi_wvalid && s_axi_wready) data_done = 1;
      #1;
      s_axi_awvalid = !address_done && (order != 2 || data_done);
      s_axi_wvalid = !data_done && (order != 1 || address_done);
    end
    s_axi_bready = 1'b1;
    @(posedge axi_clk);
    while (!s_axi_bvalid) @(posedge axi_clk);
    if (s_axi_bresp != 2'b00) fail("write response not OKAY");
    #1;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data);
    @(posedge axi_clk);
    #1;
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    @(posedge axi_clk);
    while (!s_axi_arready) @(posedge axi_clk);
    #1;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    @(posedge axi_clk);
    while (!s_axi_rvalid) @(posedge axi_clk);
    data = s_axi_rdata;
    if (s_axi_rresp != 2'b00) fail("read response not OKAY");
    #1;
    s_axi_rready = 1'b0;
  endtask

  task automatic expect_register(logic [11:0] addr, logic [31:0] expected, string name);
    logic [31:0] value;
    axi_read(addr, value);
    if (value !== expected) fail($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  // resets at their minimum length, ResetCycles of their own clock
  task automatic core_reset();
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    clocks(4);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset();
    @(posedge axi_clk);
    #1;
    axi_rst_n = 1'b0;
    repeat (4) @(posedge axi_clk);
    #1;
    axi_rst_n = 1'b1;
  endtask

  task automatic idle_inputs();
    edge_valid = 1'b0;
    edge_data = '0;
    edge_last = 1'b0;
    dist_ready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    bist_en = 1'b0;
    bist_valid = 1'b0;
    bist_sel = '0;
    bist_addr = '0;
    bist_wen = 1'b0;
    bist_din = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    while (dut.phase != PhaseIdle && guard < 100000) begin
      clocks(1);
      guard++;
    end
    if (guard == 100000) fail("window never finished");
  endtask

  task automatic read_count(output int count);
    logic [31:0] value;
    axi_read(RegCount, value);
    count = int'(value);
  endtask

  `include "top_tests.svh"

  // the synchronizers start in a random state, so checks wait for the first reset to land
  initial begin
    $assertoff;
    idle_inputs();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    clear_statistics();
    if (!$value$plusargs("test=%s", test_name)) test_name = "window";
    repeat (3) @(posedge axi_clk);
    #1;
    $asserton;
    checks_on = 1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    clocks(8);
    run_test(test_name);
    clocks(20);
    if (errors == 0 && model_errors == 0) begin
      $display("PASS %s", test_name);
    end else begin
      $display("FAIL %s: %0d errors, %0d engine model errors", test_name, errors, model_errors);
    end
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL %s: timeout", test_name);
    $finish;
  end

endmodule
