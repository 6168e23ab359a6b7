task automatic check_event(int expected_count, int window_time);
  logic [31:0] value;
  clocks(8);
  axi_read(RegCount, value);
  if (value !== 32'(expected_count)) fail($sformatf("WINDOW_COUNT %0d, expected %0d", value, expected_count));
  axi_read(RegCycles, value);
  if (window_time >= 0 && value !== 32'(window_time)) begin
    fail($sformatf("WINDOW_CYCLES %0d, measured %0d", value, window_time));
  end
endtask

// full windows with a randomized stop and lag engine model
int column_conflicts;
int row_conflicts;

always @(posedge clk) begin
  if (dut.u_bank_arbiter.column_conflict) column_conflicts++;
  for (int bank = 0; bank < 4; bank++) begin
    if (dut.u_bank_arbiter.row_write[bank] && dut.u_bank_arbiter.read_head_valid[bank]
        && !dut.u_bank_arbiter.row_read[bank]) begin
      row_conflicts++;
    end
  end
end

task automatic test_window();
  engine_mode = ModeRandom;
  column_conflicts = 0;
  row_conflicts = 0;
  for (int window = 0; window < 4; window++) begin
    launch_percent = 40 + 20 * window;
    consume_percent = 90 - 20 * window;
    write_percent = 50 + 20 * window;
    // the last window writes back slowly, so reads run into the write-back tail
    if (window == 3) begin
      launch_percent = 100;
      consume_percent = 100;
      write_percent = 35;
    end
    make_image(5 + 30 * window);
    run_window(10 * window, 100 - 25 * window, 0);
    check_window_accesses();
    $display("window %0d: %0d cycles, read latency %0d to %0d", window, last_edge - first_edge,
             latency_min[0][0], latency_max[0][0]);
    check_event(window + 1, last_edge - first_edge);
    expect_register(RegError, 32'd0, "ERROR");
  end
  $display("reads held behind a write on one macro: column pass %0d, row pass %0d", column_conflicts, row_conflicts);
  if (column_conflicts == 0 || row_conflicts == 0) fail("no read met a write on one macro");
endtask

// read latency without contention, and full rate at every request port
task automatic test_latency();
  engine_mode = ModeLockstep;
  make_image(20);
  run_window(0, 100, 0);
  check_window_accesses();
  for (int pass = 0; pass < 2; pass++) begin
    for (int engine = 0; engine < 4; engine++) begin
      $display("FIGURE read_latency pass %0d engine %0d: min %0d max %0d over %0d reads, %0d stopped cycles",
               pass, engine, latency_min[pass][engine], latency_max[pass][engine],
               latency_count[pass][engine], stop_blocked[pass][engine]);
      if (latency_min[pass][engine] != 4 || latency_max[pass][engine] != 4) begin
        fail($sformatf("engine %0d pass %0d latency not 4", engine, pass));
      end
      if (stop_blocked[pass][engine] != 0) begin
        fail($sformatf("engine %0d pass %0d stopped without contention", engine, pass));
      end
    end
  end
  check_event(1, last_edge - first_edge);
endtask

// every engine launches whenever the stop allows
task automatic test_greedy();
  engine_mode = ModeGreedy;
  make_image(50);
  run_window(0, 100, 0);
  check_window_accesses();
  $display("greedy window: %0d cycles", last_edge - first_edge);
  check_event(1, last_edge - first_edge);
endtask

task automatic test_axi();
  logic [31:0] value;
  expect_register(RegId, 32'h4B45_4454, "ID");
  expect_register(RegCtrl, 32'd1, "CTRL");
  expect_register(RegStatus, 32'd0, "STATUS");
  expect_register(RegCycles, 32'd0, "WINDOW_CYCLES");
  expect_register(RegCount, 32'd0, "WINDOW_COUNT");
  expect_register(RegError, 32'd0, "ERROR");

  // strobes
  axi_write(RegCtrl, 32'd0, 4'b0000);
  expect_register(RegCtrl, 32'd1, "CTRL after empty strobe");
  axi_write(RegCtrl, 32'd0, 4'b1110);
  expect_register(RegCtrl, 32'd1, "CTRL after upper strobes");
  axi_write(RegCtrl, 32'hFFFF_FFFE, 4'b0001);
  expect_register(RegCtrl, 32'd0, "CTRL after write of 0");

  // address and data in either order
  axi_write(RegCtrl, 32'd1, 4'hF, 1);
  expect_register(RegCtrl, 32'd1, "CTRL after address-first write");
  axi_write(RegCtrl, 32'd0, 4'hF, 2);
  expect_register(RegCtrl, 32'd0, "CTRL after data-first write");
  axi_write(RegCtrl, 32'd1, 4'hF, 0);

  // read-only and unmapped
  axi_write(RegId, 32'd0);
  axi_write(RegStatus, 32'hFFFF_FFFF);
  axi_write(RegCycles, 32'hFFFF_FFFF);
  axi_write(RegCount, 32'hFFFF_FFFF);
  axi_write(12'h018, 32'hFFFF_FFFF);
  axi_write(12'hFFC, 32'hFFFF_FFFF);
  expect_register(RegId, 32'h4B45_4454, "ID after write");
  expect_register(RegStatus, 32'd0, "STATUS after write");
  expect_register(RegCycles, 32'd0, "WINDOW_CYCLES after write");
  expect_register(RegCount, 32'd0, "WINDOW_COUNT after write");
  expect_register(12'h018, 32'd0, "unmapped 0x018");
  expect_register(12'h800, 32'd0, "unmapped 0x800");
  expect_register(12'hFFC, 32'd0, "unmapped 0xFFC");

  // read and write pending together, the write goes first
  fork
    axi_write(RegCtrl, 32'd0);
    axi_read(RegCtrl, value);
  join
  if (value !== 32'd0) fail($sformatf("read beside a write returned %h", value));
  fork
    axi_write(RegCtrl, 32'd1);
    axi_read(RegCtrl, value);
  join
  if (value !== 32'd1) fail($sformatf("read beside a write returned %h", value));

  // status during a window
  make_image(10);
  fork
    run_window(0, 100, 0);
    begin
      wait (dut.phase == PhaseColumn);
      axi_read(RegStatus, value);
      if (value[3:0] !== {3'(PhaseColumn), 1'b1}) fail($sformatf("STATUS %h in the column pass", value));
    end
  join
  check_event(1, last_edge - first_edge);
endtask

// edge_last checks and write-one-to-clear against the window event
int fire_cycle;
int clear_cycle;

always @(posedge axi_clk) begin
  if (dut.u_axi_regs.event_fire) fire_cycle = cycle;
  if (dut.u_axi_regs.error_clear_write) clear_cycle = cycle;
end

task automatic test_errors();
  int coincident;
  engine_mode = ModeGreedy;
  make_image(10);
  run_window(0, 100, 1);
  check_event(1, -1);
  expect_register(RegError, 32'd1, "ERROR after an early edge_last");
  axi_write(RegError, 32'd1, 4'b0000);
  expect_register(RegError, 32'd1, "ERROR after an empty strobe");
  axi_write(RegError, 32'd1);
  expect_register(RegError, 32'd0, "ERROR after clear");
  run_window(0, 100, 2);
  check_event(2, -1);
  expect_register(RegError, 32'd2, "ERROR after a missing edge_last");
  run_window(0, 100, 0);
  check_event(3, -1);
  expect_register(RegError, 32'd2, "ERROR after a clean window");
  axi_write(RegError, 32'd3);

  // sweep the clear over the event
  coincident = 0;
  for (int lead = 1; lead <= 8; lead++) begin
    logic [31:0] value;
    fire_cycle = -1;
    clear_cycle = -1;
    beats_received = 0;
    fork
      run_window(0, 100, 1);
      begin
        wait (beats_received >= DistBeats - lead);
        axi_write(RegError, 32'd3);
      end
    join
    clocks(8);
    axi_read(RegError, value);
    if (fire_cycle == clear_cycle) coincident++;
    if (value[0] !== (clear_cycle <= fire_cycle)) begin
      fail($sformatf("ERROR %h with clear at %0d and event at %0d", value, clear_cycle, fire_cycle));
    end
    axi_write(RegError, 32'd3);
  end
  $display("event and clear in one cycle: %0d times", coincident);
  if (coincident == 0) fail("the sweep never put the clear on the event");
endtask

task automatic test_enable();
  logic [31:0] value;
  int ready_cycle;
  engine_mode = ModeGreedy;
  make_image(10);

  // disabled while idle
  clocks(4);
  if (!edge_ready) fail("edge_ready low while idle and enabled");
  fork
    axi_write(RegCtrl, 32'd0);
    begin
      wait (dut.u_axi_regs.ctrl_enable == 1'b0);
      ready_cycle = cycle;
      clocks(2);
      if (edge_ready) fail("edge_ready still high two cycles after ENABLE fell");
    end
  join
  edge_valid = 1'b1;
  clocks(50);
  if (dut.u_ingest.loading || dut.phase != PhaseIdle) fail("a beat was accepted while disabled");
  edge_valid = 1'b0;
  axi_write(RegCtrl, 32'd1);
  run_window(0, 100, 0);
  check_event(1, last_edge - first_edge);

  // disabled during a window: the window completes and no other starts
  fork
    run_window(0, 100, 0);
    begin
      wait (dut.phase == PhaseRow);
      axi_write(RegCtrl, 32'd0);
    end
  join
  check_event(2, last_edge - first_edge);
  edge_valid = 1'b1;
  clocks(50);
  if (dut.phase != PhaseIdle || dut.u_ingest.loading) fail("a window started while disabled");
  edge_valid = 1'b0;
  axi_write(RegCtrl, 32'd1);
endtask

// bist port
logic [63:0] buffer_shadow [8][512];
logic [31:0] stack_shadow [4][2][256];
int bist_expect_edge [$];
logic [63:0] bist_expect_data [$];
int bist_reads_checked;

always @(posedge clk) begin
  if (bist_expect_edge.size() != 0 && cycle > bist_expect_edge[0]) begin
    fail($sformatf("bist read due at %0d missing", bist_expect_edge[0]));
    void'(bist_expect_edge.pop_front());
    void'(bist_expect_data.pop_front());
  end
  if (bist_dout_valid) begin
    if (bist_expect_edge.size() == 0) begin
      fail("unexpected bist_dout_valid");
    end else begin
      if (cycle != bist_expect_edge[0]) fail($sformatf("bist data at %0d, due at %0d", cycle, bist_expect_edge[0]));
      if (bist_dout !== bist_expect_data[0]) fail($sformatf("bist data %h, expected %h", bist_dout, bist_expect_data[0]));
      void'(bist_expect_edge.pop_front());
      void'(bist_expect_data.pop_front());
      bist_reads_checked++;
    end
  end
end

// drive one access and return count_after the edge that accepts it, with bist_valid still high
task automatic bist_access(logic [4:0] sel, logic [8:0] addr, logic write, logic [63:0] data);
  bist_valid = 1'b1;
  bist_sel = sel;
  bist_addr = addr;
  bist_wen = write;
  bist_din = data;
  @(posedge clk);
  while (!bist_ready) @(posedge clk);
  if (!write) begin
    logic [63:0] expected;
    if (sel < 8) expected = buffer_shadow[sel][addr];
    else if (sel < 16) expected = '0;
    else expected = {32'd0, stack_shadow[sel[3:2]][sel[1]][addr[7:0]]};
    bist_expect_edge.push_back(cycle + BistReadLatency);
    bist_expect_data.push_back(expected);
  end else if (sel < 8) begin
    buffer_shadow[sel][addr] = data;
  end else if (sel >= 16) begin
    stack_shadow[sel[3:2]][sel[1]][addr[7:0]] = data[31:0];
  end
  #1;
endtask

task automatic bist_idle();
  bist_valid = 1'b0;
  clocks(8);
endtask

task automatic bist_acquire();
  int start;
  start = cycle;
  bist_en = 1'b1;
  while (!bist_ready && cycle < start + 100000) clocks(1);
  if (!bist_ready) fail("bist_ready never rose");
endtask

task automatic test_bist();
  int fall_start;
  logic [8:0] addresses [3];
  bist_reads_checked = 0;
  engine_mode = ModeGreedy;
  make_image(10);

  // bist_en raised in each phase waits for the window to drain
  for (int phase = 1; phase <= 4; phase++) begin
    fork
      run_window(0, 100, 0);
      begin
        wait (dut.phase == phase_t'(phase));
        clocks($urandom_range(20));
        bist_en = 1'b1;
        bist_valid = 1'b1;
        bist_sel = 5'd0;
        bist_wen = 1'b1;
        while (dut.phase != PhaseIdle) begin
          if (bist_ready) fail("bist_ready high during a window");
          clocks(1);
        end
      end
    join
    check_window_accesses();
    bist_valid = 1'b0;
    bist_acquire();
    edge_valid = 1'b1;
    clocks(20);
    if (edge_ready || dut.u_ingest.loading) fail("edge_ready high while bist_ready");
    edge_valid = 1'b0;
    bist_en = 1'b0;
    clocks(4);
  end
  check_event(4, -1);

  // bist_en against the first beat: a beat first offered with bist_en, or one cycle
  // later, still starts a window, and bist waits for it
  for (int order = 0; order < 3; order++) begin
    bit accepted;
    clocks(10);
    make_image(10);
    for (int pixel = 0; pixel < 8; pixel++) begin
      edge_data[8*pixel +: 8] = edge_image[0][pixel];
    end
    edge_last = 1'b0;
    bist_en = 1'b1;
    repeat (order) clocks(1);
    edge_valid = 1'b1;
    @(posedge clk);
    accepted = edge_ready;
    if (accepted) first_edge = cycle;
    #1;
    edge_valid = 1'b0;
    if (accepted != (order <= 1)) fail($sformatf("beat offered %0d cycles after bist_en: accepted %0d", order, accepted));
    if (accepted) begin
      stream_abort = 0;
      fork
        sink_distances(100);
        begin
          for (int beat = 1; beat < EdgeBeats; beat++) begin
            edge_valid = 1'b1;
            for (int pixel = 0; pixel < 8; pixel++) begin
              edge_data[8*pixel +: 8] = edge_image[beat / 16][8 * (beat % 16) + pixel];
            end
            edge_last = (beat == EdgeBeats - 1);
            @(posedge clk);
            while (!edge_ready) @(posedge clk);
            #1;
          end
          edge_valid = 1'b0;
          edge_last = 1'b0;
        end
        begin
          while (beats_received < DistBeats) begin
            if (bist_ready) fail("bist_ready high during a window");
            clocks(1);
          end
        end
      join
    end
    bist_acquire();
    bist_en = 1'b0;
    clocks(4);
  end

  // every buffer macro, write then read back to back
  bist_acquire();
  addresses[0] = 9'h000;
  addresses[1] = 9'h1FF;
  addresses[2] = 9'($urandom);
  for (int macro = 0; macro < 8; macro++) begin
    for (int index = 0; index < 3; index++) begin
      bist_access(5'(macro), addresses[index], 1'b1, {$urandom, $urandom});
    end
  end
  for (int macro = 0; macro < 8; macro++) begin
    for (int index = 0; index < 3; index++) begin
      bist_access(5'(macro), addresses[index], 1'b0, '0);
    end
  end

  // write and read of one word on consecutive edges
  bist_access(5'd3, 9'd77, 1'b1, 64'h0123_4567_89AB_CDEF);
  bist_access(5'd3, 9'd77, 1'b0, '0);
  bist_access(5'd3, 9'd77, 1'b1, 64'hFEDC_BA98_7654_3210);
  bist_access(5'd3, 9'd77, 1'b0, '0);

  // every port of every stack macro, written through one port and read through the other
  for (int sel = 16; sel < 32; sel++) begin
    bist_access(5'(sel), 9'(sel * 5), 1'b1, {$urandom, $urandom});
    bist_access(5'(sel), 9'(255 - sel), 1'b1, {$urandom, $urandom});
  end
  for (int sel = 16; sel < 32; sel++) begin
    bist_access(5'(sel ^ 1), 9'(sel * 5), 1'b0, '0);
    bist_access(5'(sel), 9'(255 - sel), 1'b0, '0);
  end

  // no macro behind selects 8 to 15
  clear_accesses();
  for (int sel = 8; sel < 16; sel++) begin
    bist_access(5'(sel), 9'd1, 1'b1, '1);
    bist_access(5'(sel), 9'd1, 1'b0, '0);
  end
  bist_idle();
  if (bist_accesses != 0) fail("selects 8 to 15 reached a macro");
  $display("bist reads checked: %0d", bist_reads_checked);
  if (bist_reads_checked != 24 + 2 + 32 + 8) fail("bist read count");

  // bist_en falls: bist_ready falls within two cycles and later accesses are ignored
  bist_en = 1'b0;
  fall_start = cycle;
  clocks(2);
  if (bist_ready) fail("bist_ready still high two cycles after bist_en fell");
  clear_accesses();
  bist_valid = 1'b1;
  bist_sel = 5'd0;
  bist_wen = 1'b0;
  clocks(20);
  bist_valid = 1'b0;
  if (bist_accesses != 0 || bist_expect_edge.size() != 0) fail("access accepted without bist_ready");

  // an axi reset takes the port away
  bist_acquire();
  fork
    axi_reset();
    begin
      wait (dut.axi_alive == 1'b0);
      clocks(2);
      if (bist_ready) fail("bist_ready still high two cycles after the axi domain entered reset");
    end
  join
  bist_en = 1'b0;
  clocks(10);

  // a window count_after bist runs normally
  run_window(0, 100, 0);
  check_window_accesses();
  check_event(1, last_edge - first_edge);
endtask

// reset of one domain in the middle of a window
int reset_release_edge;

task automatic abort_window_with_core_reset(phase_t phase, int length);
  fork
    run_window(0, 100, 0);
    begin
      wait (dut.phase == phase);
      clocks($urandom_range(200));
      @(posedge clk);
      #1;
      rst_n = 1'b0;
      clocks(length);
      stream_abort = 1;
      rst_n = 1'b1;
      reset_release_edge = cycle;
    end
  join
  edge_valid = 1'b0;
  edge_last = 1'b0;
endtask

task automatic test_reset_core();
  logic [31:0] value;
  int count;
  engine_mode = ModeRandom;
  launch_percent = 80;
  consume_percent = 80;
  write_percent = 80;
  make_image(15);

  // a first window with an error, so that the axi registers hold something
  run_window(0, 100, 1);
  check_event(1, last_edge - first_edge);
  expect_register(RegError, 32'd1, "ERROR");

  // status while the core is in reset
  fork
    abort_window_with_core_reset(PhaseLoad, 40);
    begin
      wait (rst_n == 1'b0);
      clocks(6);
      axi_read(RegStatus, value);
      if (value !== 32'h20) fail($sformatf("STATUS %h during core reset", value));
      if (edge_ready || dist_valid || bist_ready) fail("a port is ready during core reset");
    end
  join
  check_event(1, -1);
  expect_register(RegError, 32'd1, "ERROR after core reset");
  expect_register(RegCtrl, 32'd1, "CTRL after core reset");

  // minimum-length reset in every phase, then a window offered from the first cycle
  for (int phase = 1; phase <= 4; phase++) begin
    abort_window_with_core_reset(phase_t'(phase), 4);
    make_image(15);
    run_window(0, 90, 0);
    $display("core reset in phase %0d: first beat taken %0d edges after the pin was released",
             phase, first_edge - reset_release_edge);
    if (first_edge - reset_release_edge > 4) fail("first beat after core reset taken late");
    check_window_accesses();
    check_event(1 + phase, last_edge - first_edge);
    core_reset();
    clocks(4);
    read_count(count);
    if (count != 1 + phase) fail("core reset made an event");
  end
endtask

task automatic test_reset_axi();
  logic [31:0] value;
  int release_cycle;
  engine_mode = ModeGreedy;
  make_image(15);
  run_window(0, 100, 1);
  check_event(1, last_edge - first_edge);

  // short axi reset mid-window: registers to reset values, the window completes and counts
  fork
    run_window(0, 100, 0);
    begin
      wait (dut.phase == PhaseColumn);
      axi_reset();
      release_cycle = cycle;
      s_axi_arvalid = 1'b1;
      s_axi_araddr = RegError;
      @(posedge axi_clk);
      while (!s_axi_arready) @(posedge axi_clk);
      $display("axi reset: arready %0d clk cycles after release", cycle - release_cycle);
      #1;
      s_axi_arvalid = 1'b0;
      s_axi_rready = 1'b1;
      @(posedge axi_clk);
      while (!s_axi_rvalid) @(posedge axi_clk);
      if (s_axi_rdata !== 32'd0) fail("ERROR not cleared by axi reset");
      #1;
      s_axi_rready = 1'b0;
      expect_register(RegCount, 32'd0, "WINDOW_COUNT after axi reset");
      expect_register(RegCtrl, 32'd1, "CTRL after axi reset");
    end
  join
  check_window_accesses();
  check_event(1, last_edge - first_edge);

  // axi reset held over the end of a window: the event is lost
  fork
    run_window(0, 100, 0);
    begin
      wait (dut.phase == PhaseDrain);
      @(posedge axi_clk);
      #1;
      axi_rst_n = 1'b0;
      wait (dut.phase == PhaseIdle);
      repeat (4) @(posedge axi_clk);
      #1;
      axi_rst_n = 1'b1;
    end
  join
  check_event(0, -1);

  // ENABLE is held while the axi domain is in reset
  axi_write(RegCtrl, 32'd0);
  clocks(4);
  fork
    axi_reset();
    begin
      wait (axi_rst_n == 1'b0);
      while (axi_rst_n == 1'b0 || !dut.axi_alive) begin
        if (edge_ready) fail("axi reset enabled the core");
        clocks(1);
      end
    end
  join
  clocks(2);
  if (!edge_ready) fail("ENABLE not back at its reset value");

  // a write whose data never came is lost in the reset
  axi_write(RegCtrl, 32'd1);
  @(posedge axi_clk);
  #1;
  s_axi_awvalid = 1'b1;
  s_axi_awaddr = RegCtrl;
  repeat (2) @(posedge axi_clk);
  #1;
  s_axi_awvalid = 1'b0;
  axi_reset();
  s_axi_wvalid = 1'b1;
  s_axi_wdata = 32'd0;
  s_axi_wstrb = 4'hF;
  repeat (4) @(posedge axi_clk);
  #1;
  s_axi_wvalid = 1'b0;
  if (s_axi_bvalid) fail("response to a write split by reset");
  expect_register(RegCtrl, 32'd1, "CTRL after a split write");
  // the data beat above was taken alone, so give it an address to finish
  @(posedge axi_clk);
  #1;
  s_axi_awvalid = 1'b1;
  s_axi_awaddr = 12'h018;
  @(posedge axi_clk);
  while (!s_axi_awready) @(posedge axi_clk);
  #1;
  s_axi_awvalid = 1'b0;
  s_axi_bready = 1'b1;
  @(posedge axi_clk);
  while (!s_axi_bvalid) @(posedge axi_clk);
  #1;
  s_axi_bready = 1'b0;
  expect_register(RegCtrl, 32'd1, "CTRL");
  make_image(15);
  run_window(0, 100, 0);
  check_event(1, last_edge - first_edge);
endtask

// resets swept over the cycles of the window event
task automatic test_reset_sweep();
  int count_before;
  int count_after;
  engine_mode = ModeGreedy;
  make_image(15);
  for (int lead = -3; lead <= 4; lead++) begin
    int mark;
    int reset_edge;
    read_count(count_before);
    beats_received = 0;
    fork
      run_window(0, 100, 0);
      begin
        // the last beats leave one per cycle, so the pin is first sampled low at the end edge plus lead
        wait (beats_received >= DistBeats - 6);
        mark = cycle;
        repeat (5 + lead) @(posedge clk);
        #1;
        rst_n = 1'b0;
        reset_edge = mark + 6 + lead;
        clocks(4);
        stream_abort = 1;
        rst_n = 1'b1;
      end
    join
    edge_valid = 1'b0;
    clocks(10);
    read_count(count_after);
    $display("core reset pin first low at window end %0d: %0d event", lead, count_after - count_before);
    if (count_after - count_before > 1) fail("core reset made an extra event");
    if (last_edge >= 0 && last_edge != mark + 6) fail("last beats not one per cycle");
    if (lead >= 1 && count_after != count_before + 1) fail("finished window not counted");
    if (lead <= -1 && count_after != count_before) fail("abandoned window counted");
    make_image(15);
    run_window(0, 100, 0);
    check_window_accesses();
    check_event(count_after + 1, last_edge - first_edge);
  end

  // axi reset across the event, on both clock parities
  for (int lead = -4; lead <= 5; lead++) begin
    beats_received = 0;
    fork
      run_window(0, 100, 0);
      begin
        wait (beats_received >= DistBeats - 6);
        repeat (6 + lead) @(posedge clk);
        #1;
        axi_rst_n = 1'b0;
        repeat (4) @(posedge axi_clk);
        #1;
        axi_rst_n = 1'b1;
      end
    join
    clocks(20);
    expect_register(RegCount, 32'd0, "WINDOW_COUNT after axi reset at the event");
    run_window(0, 100, 0);
    check_event(1, last_edge - first_edge);
  end
endtask

// both resets together from a random state, then a window
task automatic test_reset_both();
  engine_mode = ModeRandom;
  make_image(15);
  fork
    run_window(0, 100, 0);
    begin
      wait (dut.phase == PhaseColumn);
      @(posedge clk);
      #1;
      rst_n = 1'b0;
      axi_rst_n = 1'b0;
      repeat (4) @(posedge axi_clk);
      #1;
      stream_abort = 1;
      rst_n = 1'b1;
      axi_rst_n = 1'b1;
    end
  join
  edge_valid = 1'b0;
  clocks(10);
  expect_register(RegCount, 32'd0, "WINDOW_COUNT");
  expect_register(RegStatus, 32'd0, "STATUS");
  run_window(0, 100, 0);
  check_window_accesses();
  check_event(1, last_edge - first_edge);
endtask

// window events ending on both clk parities
task automatic test_parity();
  int seen [2];
  seen[0] = 0;
  seen[1] = 0;
  engine_mode = ModeGreedy;
  for (int window = 0; window < 12 && (seen[0] < 2 || seen[1] < 2); window++) begin
    make_image(10);
    run_window(0, 60, 0);
    seen[last_edge_axi]++;
    check_event(window + 1, last_edge - first_edge);
  end
  $display("windows ending off and on an axi_clk edge: %0d, %0d", seen[0], seen[1]);
  if (seen[0] == 0 || seen[1] == 0) fail("windows ended on one parity only");
endtask

task automatic run_test(string name);
  case (name)
    "window": test_window();
    "latency": test_latency();
    "greedy": test_greedy();
    "axi": test_axi();
    "errors": test_errors();
    "enable": test_enable();
    "bist": test_bist();
    "reset_core": test_reset_core();
    "reset_axi": test_reset_axi();
    "reset_sweep": test_reset_sweep();
    "reset_both": test_reset_both();
    "parity": test_parity();
    default: fail({"unknown test ", name});
  endcase
endtask
