module kampar_edt_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WindowSize = 128;
  localparam int EdgeBeats = 2048;
  localparam int DistBeats = 4096;
  localparam int ResetCycles = 4;
  localparam int BistReadLatency = 5;
  localparam int WindowLimit = 28000;
  localparam int ScanChains = 20;

  localparam logic [11:0] RegId = 12'h000;
  localparam logic [11:0] RegCtrl = 12'h004;
  localparam logic [11:0] RegStatus = 12'h008;
  localparam logic [11:0] RegWindowCycles = 12'h00C;
  localparam logic [11:0] RegWindowCount = 12'h010;
  localparam logic [11:0] RegError = 12'h014;
  localparam logic [31:0] IdValue = 32'h4B454454;

  localparam int PhaseIdle = 0;
  localparam int PhaseLoad = 1;
  localparam int PhaseColumn = 2;
  localparam int PhaseRow = 3;
  localparam int PhaseDrain = 4;

  // edge_last patterns
  localparam int LastNormal = 0;
  localparam int LastEarly = 1;
  localparam int LastMissing = 2;
  localparam int LastEarlyOnly = 3;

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

  // clocks

  real period_ns;
  real drive_ns;
  int unsigned cycle;

  initial begin
    period_ns = 8.47;
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_ns = period_ns / 4.0;
    clk = 1'b0;
    axi_clk = 1'b0;
    cycle = 0;
    forever begin
      #(period_ns / 2.0 * 1ns);
      axi_clk = ~axi_clk;
      clk = 1'b1;
      cycle = cycle + 1;
      #(period_ns / 2.0 * 1ns);
      clk = 1'b0;
    end
  end

  // Inputs change a quarter period after the rising edge and everything is
  // sampled at the falling edge, so the bench never races the design, even
  // on a netlist without delays.
  task automatic clk_drive_point();
    @(posedge clk);
    #(drive_ns * 1ns);
  endtask

  task automatic axi_drive_point();
    do clk_drive_point();
    while (axi_clk !== 1'b1);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) clk_drive_point();
  endtask

  task automatic wait_until_cycle(input int unsigned target);
    while (cycle < target) clk_drive_point();
  endtask

  // errors

  string step;
  int error_count;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR [%s] cycle %0d: %s", step, cycle, message);
    if (error_count == 40)
      $display("further errors are not printed");
  endtask

  task automatic finish_bench();
    if (windows_queued != drain_done)
      fail($sformatf("%0d windows still queued at the end", windows_queued - drain_done));
    $display("windows completed %0d, abandoned %0d, cycles %0d", windows_completed, windows_abandoned, cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // random numbers

  logic [63:0] rng_state;

  function automatic logic [31:0] random_word();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[31:0] ^ rng_state[63:32];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic logic [63:0] random_beat();
    return {random_word(), random_word()};
  endfunction

  // windows, two slots: one in the design and the next being presented

  logic [63:0] edge_slot [2][EdgeBeats];
  logic [63:0] dist_slot [2][DistBeats];
  int slot_last_mode [2];
  int slot_early_beat [2];
  int slot_early_parity [2];
  logic [1:0] slot_errors [2];
  int unsigned slot_start_edge [2];
  string slot_name [2];

  int unsigned windows_queued;
  int unsigned load_done;
  int unsigned drain_done;
  int unsigned windows_completed;
  int unsigned windows_abandoned;
  int edge_beat;
  int dist_beat;

  int unsigned last_window_cycles;
  logic [1:0] last_window_errors;
  int unsigned last_end_edge;
  int unsigned early_accept_edge;
  int unsigned window_cycles_log [$];
  int unsigned window_errors_log [$];
  int window_mismatches;

  // reference distance transform

  logic ref_flag [WindowSize][WindowSize];
  logic [5:0] ref_orient [WindowSize][WindowSize];
  int ref_near [WindowSize][WindowSize];

  // Exact search over every column: the nearest edge of each column is found
  // first, the upper one on a tie, then the columns are scanned in ascending
  // order with a strict compare, which gives the smallest x' and then y'.
  task automatic compute_reference(input int slot);
    int x;
    int y;
    int column;
    int above;
    int below;
    int best;
    int best_x;
    int best_y;
    int dx;
    int dy;
    int square;
    logic [7:0] pixel;
    logic [15:0] lane;

    for (y = 0; y < WindowSize; y++)
      for (x = 0; x < WindowSize; x++) begin
        pixel = edge_slot[slot][y * 16 + x / 8][8 * (x % 8) +: 8];
        ref_flag[y][x] = pixel[7];
        ref_orient[y][x] = pixel[5:0];
      end

    for (x = 0; x < WindowSize; x++) begin
      above = -1;
      for (y = 0; y < WindowSize; y++) begin
        if (ref_flag[y][x])
          above = y;
        ref_near[y][x] = above;
      end
      below = -1;
      for (y = WindowSize - 1; y >= 0; y--) begin
        if (ref_flag[y][x])
          below = y;
        if (below >= 0 && (ref_near[y][x] < 0 || below - y < y - ref_near[y][x]))
          ref_near[y][x] = below;
      end
    end

    for (y = 0; y < WindowSize; y++)
      for (x = 0; x < WindowSize; x++) begin
        best = -1;
        best_x = 0;
        best_y = 0;
        for (column = 0; column < WindowSize; column++) begin
          if (ref_near[y][column] < 0)
            continue;
          dx = x - column;
          if (best >= 0 && dx * dx >= best)
            continue;
          dy = y - ref_near[y][column];
          square = dx * dx + dy * dy;
          if (best < 0 || square < best) begin
            best = square;
            best_x = column;
            best_y = ref_near[y][column];
          end
        end
        if (best < 0)
          lane = {10'd1023, 6'd0};
        else if (best > 1023)
          lane = {10'd1023, ref_orient[best_y][best_x]};
        else
          lane = {best[9:0], ref_orient[best_y][best_x]};
        dist_slot[slot][y * 32 + x / 4][16 * (x % 4) +: 16] = lane;
      end
  endtask

  // window patterns

  task automatic clear_window(input int slot);
    logic [63:0] noise;
    for (int beat = 0; beat < EdgeBeats; beat++) begin
      // bits 6:0 of a pixel without its flag are ignored, so fill them
      noise = random_beat() & 64'h7f7f7f7f7f7f7f7f;
      edge_slot[slot][beat] = noise;
    end
  endtask

  task automatic set_edge(input int slot, input int x, input int y);
    logic [7:0] pixel;
    if (x < 0 || x >= WindowSize || y < 0 || y >= WindowSize)
      return;
    pixel = random_word()[7:0];
    pixel[7] = 1'b1;
    edge_slot[slot][y * 16 + x / 8][8 * (x % 8) +: 8] = pixel;
  endtask

  task automatic make_random_window(input int slot, input int kind);
    int permille;
    int count;
    int x;
    int y;
    int length;
    clear_window(slot);
    case (kind)
      0: begin
        permille = 1 + random_below(200);
        for (y = 0; y < WindowSize; y++)
          for (x = 0; x < WindowSize; x++)
            if (random_below(1000) < permille)
              set_edge(slot, x, y);
        slot_name[slot] = $sformatf("uniform %0d/1000", permille);
      end
      1: begin
        count = 1 + random_below(6);
        repeat (count) set_edge(slot, random_below(WindowSize), random_below(WindowSize));
        slot_name[slot] = $sformatf("%0d isolated edges", count);
      end
      2: begin
        count = 1 + random_below(6);
        repeat (count) begin
          x = random_below(WindowSize);
          y = random_below(WindowSize);
          length = 4 + random_below(100);
          if (random_below(2) == 0)
            for (int i = 0; i < length; i++) set_edge(slot, x + i, y);
          else
            for (int i = 0; i < length; i++) set_edge(slot, x, y + i);
        end
        slot_name[slot] = $sformatf("%0d lines", count);
      end
      3: begin
        // points on circles and mirrored pairs give equidistant edges
        count = 4 + random_below(20);
        repeat (count) begin
          x = random_below(WindowSize);
          y = random_below(WindowSize);
          length = 1 + random_below(20);
          set_edge(slot, x - length, y);
          set_edge(slot, x + length, y);
          set_edge(slot, x, y - length);
          set_edge(slot, x, y + length);
          if (random_below(2) == 0) begin
            set_edge(slot, x + 3 * length / 5, y + 4 * length / 5);
            set_edge(slot, x - 4 * length / 5, y - 3 * length / 5);
          end
        end
        slot_name[slot] = $sformatf("%0d tie groups", count);
      end
      4: begin
        permille = 500 + random_below(480);
        for (y = 0; y < WindowSize; y++)
          for (x = 0; x < WindowSize; x++)
            if (random_below(1000) < permille)
              set_edge(slot, x, y);
        slot_name[slot] = $sformatf("dense %0d/1000", permille);
      end
      default: begin
        // stacks of falling parabolas, so most rows pop their whole stack
        for (y = 12; y < WindowSize; y += 2 + random_below(6)) begin
          for (x = 0; x < 6; x++)
            set_edge(slot, x + random_below(100), y - 10);
          set_edge(slot, 6 + random_below(120), y);
        end
        for (x = 0; x < WindowSize; x += 1 + random_below(3))
          set_edge(slot, x, (x * 37 + random_below(5)) % WindowSize);
        slot_name[slot] = "pop pattern";
      end
    endcase
  endtask

  logic [63:0] file_edge [EdgeBeats];
  logic [63:0] file_dist [DistBeats];

  task automatic load_case(input string name, input int slot);
    int differ;
    for (int beat = 0; beat < EdgeBeats; beat++)
      file_edge[beat] = 64'hdead_beef_dead_beef;
    for (int beat = 0; beat < DistBeats; beat++)
      file_dist[beat] = 64'hdead_beef_dead_beef;
    $readmemh({"tests/cases/", name, ".edge.hex"}, file_edge);
    $readmemh({"tests/cases/", name, ".dist.hex"}, file_dist);
    if (file_edge[EdgeBeats - 1] == 64'hdead_beef_dead_beef || file_dist[DistBeats - 1] == 64'hdead_beef_dead_beef)
      fail($sformatf("case %s is missing or short", name));
    for (int beat = 0; beat < EdgeBeats; beat++)
      edge_slot[slot][beat] = file_edge[beat];
    compute_reference(slot);
    differ = 0;
    for (int beat = 0; beat < DistBeats; beat++)
      if (dist_slot[slot][beat] !== file_dist[beat]) begin
        if (differ < 4)
          $display("case %s beat %0d: file %016h, bench reference %016h", name, beat, file_dist[beat], dist_slot[slot][beat]);
        differ++;
      end
    if (differ != 0)
      fail($sformatf("case %s: %0d expected beats differ from the bench reference", name, differ));
    for (int beat = 0; beat < DistBeats; beat++)
      dist_slot[slot][beat] = file_dist[beat];
    slot_name[slot] = name;
  endtask

  // queueing

  task automatic wait_slot_free();
    int waited;
    waited = 0;
    while (windows_queued - drain_done >= 2) begin
      clk_drive_point();
      waited++;
      if (waited > 200000) begin
        fail("no window slot freed");
        finish_bench();
      end
    end
  endtask

  function automatic int free_slot();
    return int'(windows_queued % 2);
  endfunction

  task automatic commit_window(input int last_mode, input int early_beat, input int early_parity);
    int slot;
    slot = free_slot();
    slot_last_mode[slot] = last_mode;
    slot_early_beat[slot] = early_beat;
    slot_early_parity[slot] = early_parity;
    windows_queued++;
  endtask

  task automatic queue_random_window(input int kind);
    wait_slot_free();
    make_random_window(free_slot(), kind);
    compute_reference(free_slot());
    commit_window(LastNormal, -1, -1);
  endtask

  task automatic queue_case_window(input string name, input int last_mode, input int early_beat, input int early_parity);
    wait_slot_free();
    load_case(name, free_slot());
    commit_window(last_mode, early_beat, early_parity);
  endtask

  task automatic wait_drained(input int unsigned target, input int limit = 200000);
    int waited;
    waited = 0;
    while (drain_done < target) begin
      clk_drive_point();
      waited++;
      if (waited > limit) begin
        fail($sformatf("window %0d did not finish within %0d cycles", target - 1, limit));
        finish_bench();
      end
    end
  endtask

  task automatic wait_edge_beat(input int beat);
    int waited;
    waited = 0;
    while (!(load_done == drain_done && edge_beat >= beat)) begin
      clk_drive_point();
      waited++;
      if (waited > 100000) begin
        fail($sformatf("edge beat %0d was never reached", beat));
        finish_bench();
      end
    end
  endtask

  task automatic wait_dist_beat(input int beat);
    int waited;
    waited = 0;
    while (!(load_done > drain_done && dist_beat >= beat)) begin
      clk_drive_point();
      waited++;
      if (waited > 100000) begin
        fail($sformatf("distance beat %0d was never reached", beat));
        finish_bench();
      end
    end
  endtask

  // stream drivers

  int edge_gap_permille;
  int edge_gap_max;
  int edge_gap_left;
  bit edge_hold;
  int unsigned edge_presented_window;
  int edge_presented_beat;
  bit edge_seen_fire;

  int dist_ready_permille;
  int dist_end_parity;
  bit dist_gate_last;
  int unsigned dist_release_edge;
  bit dist_last_waiting;

  function automatic logic last_flag(input int slot, input int beat);
    case (slot_last_mode[slot])
      LastEarly: return beat == EdgeBeats - 1 || beat == slot_early_beat[slot];
      LastMissing: return 1'b0;
      LastEarlyOnly: return beat == slot_early_beat[slot];
      default: return beat == EdgeBeats - 1;
    endcase
  endfunction

  task automatic drive_edge();
    int slot;
    if (edge_valid && !edge_seen_fire) begin
      // hold the beat, unless a core reset restarted the window under it
      if (edge_presented_window == load_done && edge_presented_beat == edge_beat)
        return;
      edge_valid = 1'b0;
      return;
    end
    edge_valid = 1'b0;
    edge_data = random_beat();
    edge_last = random_word()[0];
    if (edge_gap_left > 0) begin
      edge_gap_left--;
      return;
    end
    if (edge_hold || load_done >= windows_queued)
      return;
    if (edge_seen_fire && edge_gap_permille > 0 && random_below(1000) < edge_gap_permille) begin
      edge_gap_left = random_below(edge_gap_max);
      return;
    end
    slot = int'(load_done % 2);
    if (edge_beat == slot_early_beat[slot] && slot_early_parity[slot] >= 0 && int'((cycle + 1) % 2) != slot_early_parity[slot])
      return;
    edge_valid = 1'b1;
    edge_data = edge_slot[slot][edge_beat];
    edge_last = last_flag(slot, edge_beat);
    edge_presented_window = load_done;
    edge_presented_beat = edge_beat;
  endtask

  task automatic drive_dist();
    if (dist_beat == DistBeats - 1 && drain_done < load_done) begin
      if (dist_gate_last) begin
        dist_ready = cycle + 1 >= dist_release_edge;
        return;
      end
      if (dist_end_parity >= 0) begin
        dist_ready = int'((cycle + 1) % 2) == dist_end_parity;
        return;
      end
    end
    if (dist_ready_permille >= 1000)
      dist_ready = 1'b1;
    else
      dist_ready = random_below(1000) < dist_ready_permille;
  endtask

  // The stream drivers act just after the test thread in the same cycle, so
  // a test can change their settings at a drive point without a race.
  initial begin
    forever begin
      @(posedge clk);
      #(drive_ns * 1.5 * 1ns);
      drive_edge();
      drive_dist();
    end
  end

  // sampled history, bit k holds the value sampled k edges ago

  logic [7:0] core_pin_hist;
  logic [7:0] axi_pin_hist;
  logic [7:0] bist_en_hist;
  logic [7:0] active_hist;
  logic [1:0] axi_edge_state [16];
  int unsigned sample_edge;
  int unsigned axi_samples;

  // BIST scoreboard; an entry is known while its epoch is current

  logic [63:0] buffer_model [8][512];
  int unsigned buffer_epoch [8][512];
  logic [31:0] stack_model [8][256];
  int unsigned stack_epoch [8][256];
  int unsigned model_epoch;
  bit due_valid [8];
  bit due_known [8];
  bit due_optional [8];
  logic [63:0] due_data [8];
  bit bist_seen_fire;
  int unsigned bist_reads_seen;
  int unsigned bist_accepts;

  function automatic bit window_active();
    return load_done > drain_done || edge_beat > 0;
  endfunction

  function automatic bit axi_reset_near();
    return axi_pin_hist[5:0] != 6'h3f;
  endfunction

  // The AXI logic was in reset at the last axi_clk edge up to s - 3 and is
  // still in reset at the first one from s - 2, so bist_ready must be low.
  function automatic bit bist_blocked_by_axi(input int unsigned edge_index);
    logic [1:0] earlier;
    logic [1:0] later;
    if (edge_index < 12)
      return 1'b0;
    earlier = axi_edge_state[(edge_index - 3) % 16];
    if (!earlier[1])
      earlier = axi_edge_state[(edge_index - 4) % 16];
    later = axi_edge_state[(edge_index - 2) % 16];
    if (!later[1])
      later = axi_edge_state[(edge_index - 1) % 16];
    return earlier == 2'b11 && later == 2'b11;
  endfunction

  task automatic invalidate_model();
    model_epoch++;
  endtask

  task automatic model_from_window(input int slot);
    int y;
    int word;
    for (int beat = 0; beat < DistBeats; beat++) begin
      y = beat / 32;
      word = beat % 32;
      buffer_model[2 * (y % 4) + word % 2][{y[6:2], word[4:1]}] = dist_slot[slot][beat];
      buffer_epoch[2 * (y % 4) + word % 2][{y[6:2], word[4:1]}] = model_epoch;
    end
  endtask

  task automatic monitor_core();
    bit edge_fire;
    bit dist_fire;
    bit bist_fire;
    bit core_active;
    int slot;
    int due;
    logic [63:0] expected;

    edge_fire = edge_valid && edge_ready;
    dist_fire = dist_valid && dist_ready;
    bist_fire = bist_valid && bist_ready;
    core_active = core_pin_hist[2];

    // outputs held in reset
    if (!core_pin_hist[3] && sample_edge > 3) begin
      if (edge_ready)
        fail("edge_ready high while the core is in reset");
      if (dist_valid)
        fail("dist_valid high while the core is in reset");
      if (bist_ready)
        fail("bist_ready high while the core is in reset");
      if (bist_dout_valid)
        fail("bist_dout_valid high while the core is in reset");
    end
    if (bist_ready && bist_blocked_by_axi(sample_edge))
      fail("bist_ready high while the AXI domain is in reset");

    if (sample_edge > 3 && core_pin_hist[3]) begin
      if (edge_ready && bist_ready)
        fail("edge_ready and bist_ready both high");
      if (edge_ready && load_done > drain_done)
        fail("edge_ready high after the load of a window ended");
      if (bist_ready && window_active())
        fail("bist_ready high while a window is in progress");
      if (bist_ready && bist_en_hist[3:0] == 4'h0)
        fail("bist_ready high with bist_en low for three cycles");
      if (edge_ready && bist_en_hist[3:0] == 4'hf && active_hist[3:0] == 4'h0 && core_pin_hist[5:2] == 4'hf)
        fail("edge_ready still high three cycles after bist_en rose");
    end

    // stream hold
    if (dist_valid && !dist_ready)
      dist_hold_check_arm();
    else
      dist_hold_armed = 1'b0;

    // BIST read data due at this edge
    due = int'(sample_edge % 8);
    if (due_valid[due]) begin
      if (bist_dout_valid) begin
        if (due_known[due] && bist_dout !== due_data[due])
          fail($sformatf("BIST read data %016h, expected %016h", bist_dout, due_data[due]));
        bist_reads_seen++;
      end else if (!due_optional[due])
        fail("no bist_dout_valid 5 cycles after a BIST read");
      due_valid[due] = 1'b0;
    end else if (bist_dout_valid && core_pin_hist[3] && sample_edge > 3)
      fail("bist_dout_valid without a read accepted 5 cycles before");

    // core reset abandons the window and the buffer contents
    if (!core_active) begin
      if (load_done > drain_done) begin
        drain_done++;
        windows_abandoned++;
        dist_beat = 0;
      end
      edge_beat = 0;
      for (int index = 0; index < 8; index++)
        due_optional[index] = 1'b1;
      if (core_pin_hist[3])
        invalidate_model();
    end

    edge_seen_fire = edge_fire;
    bist_seen_fire = bist_fire;

    if (edge_fire && core_active) begin
      if (load_done > drain_done || load_done >= windows_queued)
        fail("edge beat accepted while a window is in progress");
      else begin
        slot = int'(load_done % 2);
        if (edge_beat == 0) begin
          slot_start_edge[slot] = sample_edge;
          slot_errors[slot] = 2'b00;
          invalidate_model();
        end
        if (edge_last && edge_beat != EdgeBeats - 1) begin
          slot_errors[slot][0] = 1'b1;
          early_accept_edge = sample_edge;
        end
        if (!edge_last && edge_beat == EdgeBeats - 1)
          slot_errors[slot][1] = 1'b1;
        edge_beat++;
        if (edge_beat == EdgeBeats) begin
          edge_beat = 0;
          load_done++;
          window_mismatches = 0;
        end
      end
    end

    dist_last_waiting = dist_valid && !dist_ready && dist_beat == DistBeats - 1 && load_done > drain_done;
    if (dist_fire && core_active) begin
      if (load_done <= drain_done)
        fail("distance beat with no window loaded");
      else begin
        slot = int'(drain_done % 2);
        if (dist_data !== dist_slot[slot][dist_beat])
          report_mismatch(slot);
        if (dist_last !== (dist_beat == DistBeats - 1))
          fail($sformatf("dist_last %0b on beat %0d", dist_last, dist_beat));
        dist_beat++;
        if (dist_beat == DistBeats) begin
          dist_beat = 0;
          last_window_cycles = sample_edge - slot_start_edge[slot];
          last_window_errors = slot_errors[slot];
          last_end_edge = sample_edge;
          window_cycles_log.push_back(last_window_cycles);
          window_errors_log.push_back(32'(last_window_errors));
          if (window_mismatches != 0)
            fail($sformatf("window %0d (%s): %0d distance beats wrong", windows_completed, slot_name[slot], window_mismatches));
          $display("window %0d (%s) done at cycle %0d: %0d cycles, errors %02b",
                   windows_completed, slot_name[slot], sample_edge, last_window_cycles, last_window_errors);
          windows_completed++;
          drain_done++;
          model_from_window(slot);
        end
      end
    end

    // BIST acceptance
    if (bist_fire && core_active) begin
      bist_accepts++;
      if (bist_wen)
        model_write(bist_sel, bist_addr, bist_din, axi_reset_near());
      else begin
        due = int'((sample_edge + BistReadLatency) % 8);
        due_valid[due] = 1'b1;
        due_optional[due] = axi_reset_near();
        model_read(bist_sel, bist_addr, due_known[due], expected);
        due_data[due] = expected;
      end
    end

    active_hist = {active_hist[6:0], window_active()};
  endtask

  task automatic model_write(input logic [4:0] sel, input logic [8:0] address, input logic [63:0] data, input bit uncertain);
    int unsigned epoch;
    epoch = uncertain ? model_epoch - 1 : model_epoch;
    if (sel < 8) begin
      buffer_model[sel[2:0]][address] = data;
      buffer_epoch[sel[2:0]][address] = epoch;
    end else if (sel >= 16) begin
      stack_model[sel[3:1]][address[7:0]] = data[31:0];
      stack_epoch[sel[3:1]][address[7:0]] = epoch;
    end
  endtask

  task automatic model_read(input logic [4:0] sel, input logic [8:0] address, output bit known, output logic [63:0] data);
    if (sel < 8) begin
      known = buffer_epoch[sel[2:0]][address] == model_epoch;
      data = buffer_model[sel[2:0]][address];
    end else if (sel >= 16) begin
      known = stack_epoch[sel[3:1]][address[7:0]] == model_epoch;
      data = {32'd0, stack_model[sel[3:1]][address[7:0]]};
    end else begin
      known = 1'b1;
      data = 64'd0;
    end
  endtask

  task automatic report_mismatch(input int slot);
    logic [15:0] got;
    logic [15:0] want;
    int y;
    int x;
    if (window_mismatches < 6)
      for (int lane = 0; lane < 4; lane++) begin
        got = dist_data[16 * lane +: 16];
        want = dist_slot[slot][dist_beat][16 * lane +: 16];
        y = dist_beat / 32;
        x = 4 * (dist_beat % 32) + lane;
        if (got !== want)
          $display("  %s pixel (%0d, %0d): distance %0d orientation %0d, expected %0d and %0d",
                   slot_name[slot], x, y, got[15:6], got[5:0], want[15:6], want[5:0]);
      end
    window_mismatches++;
  endtask

  bit dist_hold_armed;
  logic [63:0] dist_hold_data;
  logic dist_hold_last;

  task automatic dist_hold_check_arm();
    dist_hold_armed = 1'b1;
    dist_hold_data = dist_data;
    dist_hold_last = dist_last;
  endtask

  // checked before the monitor re-arms it
  task automatic dist_hold_check();
    if (dist_hold_armed && core_pin_hist[3:2] == 2'b11) begin
      if (!dist_valid)
        fail("dist_valid dropped before dist_ready");
      else if (dist_data !== dist_hold_data || dist_last !== dist_hold_last)
        fail("distance beat changed before dist_ready");
    end
    dist_hold_armed = 1'b0;
  endtask

  // AXI monitor

  bit axi_aw_took;
  bit axi_w_took;
  bit axi_b_took;
  bit axi_ar_took;
  bit axi_r_took;
  bit axi_reset_hit;
  logic [31:0] axi_r_data;
  bit axi_write_open;
  bit axi_read_open;
  bit b_hold;
  bit r_hold;
  logic [1:0] b_hold_resp;
  logic [31:0] r_hold_data;
  logic [1:0] r_hold_resp;

  task automatic monitor_axi();
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    bit ar_fire;
    bit r_fire;
    bit axi_active;

    axi_pin_hist = {axi_pin_hist[6:0], axi_rst_n};
    axi_samples++;
    axi_active = axi_pin_hist[2];
    aw_fire = s_axi_awvalid && s_axi_awready;
    w_fire = s_axi_wvalid && s_axi_wready;
    b_fire = s_axi_bvalid && s_axi_bready;
    ar_fire = s_axi_arvalid && s_axi_arready;
    r_fire = s_axi_rvalid && s_axi_rready;

    if (axi_samples > 3) begin
      if (!axi_pin_hist[3]) begin
        if (s_axi_bvalid || s_axi_rvalid)
          fail("AXI response valid while the AXI domain is in reset");
        if (!axi_active && (aw_fire || w_fire || ar_fire))
          fail("AXI channel accepted a transfer while the AXI domain is in reset");
      end else begin
        if (b_hold && axi_active && !(s_axi_bvalid && s_axi_bresp == b_hold_resp))
          fail("write response dropped or changed before bready");
        if (r_hold && axi_active && !(s_axi_rvalid && s_axi_rdata == r_hold_data && s_axi_rresp == r_hold_resp))
          fail("read response dropped or changed before rready");
        if (s_axi_bvalid && !axi_write_open)
          fail("write response with no write outstanding");
        if (s_axi_bvalid && (s_axi_awready || s_axi_wready))
          fail("awready or wready high while a write response is pending");
        if (s_axi_rvalid && !axi_read_open)
          fail("read response with no read outstanding");
      end
    end
    if (b_fire && s_axi_bresp != 2'b00)
      fail($sformatf("write response %0d, expected OKAY", s_axi_bresp));
    if (r_fire && s_axi_rresp != 2'b00)
      fail($sformatf("read response %0d, expected OKAY", s_axi_rresp));

    b_hold = s_axi_bvalid && !s_axi_bready && axi_active;
    b_hold_resp = s_axi_bresp;
    r_hold = s_axi_rvalid && !s_axi_rready && axi_active;
    r_hold_data = s_axi_rdata;
    r_hold_resp = s_axi_rresp;

    axi_reset_hit = !axi_active;
    axi_aw_took = aw_fire && axi_active;
    axi_w_took = w_fire && axi_active;
    axi_b_took = b_fire && axi_active;
    axi_ar_took = ar_fire && axi_active;
    axi_r_took = r_fire && axi_active;
    axi_r_data = s_axi_rdata;
  endtask

  always @(negedge clk) begin
    bit axi_sample;
    sample_edge = cycle + 1;
    axi_sample = axi_clk == 1'b0;
    core_pin_hist = {core_pin_hist[6:0], rst_n};
    bist_en_hist = {bist_en_hist[6:0], bist_en};
    if (axi_sample) begin
      monitor_axi();
      axi_edge_state[sample_edge % 16] = {1'b1, ~axi_pin_hist[2]};
    end else
      axi_edge_state[sample_edge % 16] = 2'b00;
    dist_hold_check();
    monitor_core();
  end

  // AXI master

  int axi_ready_permille;
  int axi_order_lag;

  task automatic drive_response_ready();
    s_axi_bready = axi_ready_permille >= 1000 || random_below(1000) < axi_ready_permille;
    s_axi_rready = axi_ready_permille >= 1000 || random_below(1000) < axi_ready_permille;
  endtask

  task automatic present_axi(input bit do_write, input int order, input bit do_read);
    s_axi_awvalid = do_write && order != 2;
    s_axi_wvalid = do_write && order != 1;
    s_axi_arvalid = do_read;
  endtask

  // order 0 sends address and data together, 1 address first, 2 data first
  task automatic axi_transfer(input bit do_write, input logic [11:0] write_address, input logic [31:0] write_data,
                              input logic [3:0] write_strobe, input int order, input bit do_read,
                              input logic [11:0] read_address, output logic [31:0] read_data, output bit done,
                              input bit hold_in_reset);
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    int waited;
    int lag;

    done = 1'b0;
    read_data = 32'd0;
    axi_drive_point();
    aw_done = !do_write;
    w_done = !do_write;
    b_done = !do_write;
    ar_done = !do_read;
    r_done = !do_read;
    lag = 0;
    s_axi_awaddr = write_address;
    s_axi_wdata = write_data;
    s_axi_wstrb = write_strobe;
    s_axi_araddr = read_address;
    present_axi(do_write, order, do_read);
    axi_write_open = do_write;
    axi_read_open = do_read;
    drive_response_ready();
    waited = 0;
    while (!(b_done && r_done)) begin
      axi_drive_point();
      waited++;
      if (axi_reset_hit) begin
        if (!hold_in_reset) begin
          present_axi(1'b0, 0, 1'b0);
          axi_write_open = 1'b0;
          axi_read_open = 1'b0;
          return;
        end
        // start over and keep the request up through the reset
        aw_done = !do_write;
        w_done = !do_write;
        b_done = !do_write;
        ar_done = !do_read;
        r_done = !do_read;
        lag = 0;
        present_axi(do_write, 0, do_read);
        waited = 0;
        continue;
      end
      if (axi_b_took) begin
        if (!aw_done || !w_done)
          fail("write response before the address and data were accepted");
        b_done = 1'b1;
        axi_write_open = 1'b0;
      end
      if (axi_r_took) begin
        if (!ar_done)
          fail("read response before the address was accepted");
        r_done = 1'b1;
        read_data = axi_r_data;
        axi_read_open = 1'b0;
      end
      if (axi_aw_took) begin
        aw_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (axi_w_took) begin
        w_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (axi_ar_took) begin
        ar_done = 1'b1;
        s_axi_arvalid = 1'b0;
      end
      if (do_write && order == 1 && aw_done && !w_done && !s_axi_wvalid) begin
        if (lag >= axi_order_lag)
          s_axi_wvalid = 1'b1;
        lag++;
      end
      if (do_write && order == 2 && w_done && !aw_done && !s_axi_awvalid) begin
        if (lag >= axi_order_lag)
          s_axi_awvalid = 1'b1;
        lag++;
      end
      s_axi_awaddr = s_axi_awvalid ? write_address : 12'(random_word());
      s_axi_wdata = s_axi_wvalid ? write_data : random_word();
      s_axi_araddr = s_axi_arvalid ? read_address : 12'(random_word());
      drive_response_ready();
      if (waited > 100) begin
        fail($sformatf("AXI transfer timed out (write %0b at %03h, read %0b at %03h)", do_write, write_address, do_read, read_address));
        present_axi(1'b0, 0, 1'b0);
        axi_write_open = 1'b0;
        axi_read_open = 1'b0;
        return;
      end
    end
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    done = 1'b1;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hf,
                           input int order = 0);
    logic [31:0] unused;
    bit done;
    axi_transfer(1'b1, address, data, strobe, order, 1'b0, 12'd0, unused, done, 1'b0);
    if (!done)
      fail($sformatf("write of %03h did not complete", address));
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    bit done;
    axi_transfer(1'b0, 12'd0, 32'd0, 4'h0, 0, 1'b1, address, data, done, 1'b0);
    if (!done)
      fail($sformatf("read of %03h did not complete", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                 input string name);
    logic [31:0] value;
    axi_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s reads %08h, expected %08h (mask %08h)", name, value, expected, mask));
  endtask

  task automatic read_count(output int unsigned count);
    logic [31:0] value;
    axi_read(RegWindowCount, value);
    count = 32'(value[15:0]);
  endtask

  // Poll WINDOW_COUNT until it reaches the expected value, then check the
  // rest of the event and clear the error bits.
  task automatic check_window_event(input int unsigned expected_count, input int unsigned cycles,
                                    input logic [1:0] errors, input bit clear_errors = 1'b1);
    int unsigned count;
    int polls;
    polls = 0;
    do begin
      read_count(count);
      polls++;
    end while (count != expected_count && polls < 40);
    if (count != expected_count)
      fail($sformatf("WINDOW_COUNT reads %0d, expected %0d", count, expected_count));
    expect_register(RegWindowCycles, 32'h00ff_ffff, cycles, "WINDOW_CYCLES");
    expect_register(RegError, 32'h3, {30'd0, errors}, "ERROR");
    if (clear_errors && errors != 2'b00) begin
      axi_write(RegError, 32'h3);
      expect_register(RegError, 32'h3, 32'h0, "ERROR after clearing");
    end
  endtask

  task automatic expect_count_stays(input int unsigned expected_count, input int cycles);
    int unsigned count;
    int unsigned stop_cycle;
    stop_cycle = cycle + cycles;
    do begin
      read_count(count);
      if (count != expected_count) begin
        fail($sformatf("WINDOW_COUNT reads %0d, expected it to stay %0d", count, expected_count));
        return;
      end
    end while (cycle < stop_cycle);
  endtask

  task automatic read_status(output int phase, output bit busy, output bit bist_flag, output bit core_reset);
    logic [31:0] value;
    axi_read(RegStatus, value);
    busy = value[0];
    phase = int'(value[3:1]);
    bist_flag = value[4];
    core_reset = value[5];
    if (core_reset && value[4:0] != 5'd0)
      fail($sformatf("STATUS %08h: other bits set during core reset", value));
    if (!core_reset && busy != (phase != PhaseIdle))
      fail($sformatf("STATUS %08h: BUSY and PHASE disagree", value));
    if (phase > PhaseDrain)
      fail($sformatf("STATUS %08h: PHASE out of range", value));
  endtask

  task automatic wait_phase(input int target);
    int phase;
    bit busy;
    bit bist_flag;
    bit core_reset;
    int polls;
    polls = 0;
    do begin
      read_status(phase, busy, bist_flag, core_reset);
      polls++;
    end while (phase != target && polls < 3000);
    if (phase != target)
      fail($sformatf("STATUS.PHASE never read %0d", target));
  endtask

  // BIST driver

  task automatic bist_op(input logic [4:0] sel, input logic [8:0] address, input bit write,
                         input logic [63:0] data, input int limit = 64);
    int waited;
    bist_valid = 1'b1;
    bist_sel = sel;
    bist_addr = address;
    bist_wen = write;
    bist_din = data;
    waited = 0;
    do begin
      clk_drive_point();
      waited++;
    end while (!bist_seen_fire && waited < limit);
    if (!bist_seen_fire)
      fail($sformatf("BIST access to port %0d not accepted", sel));
  endtask

  task automatic bist_idle();
    bist_valid = 1'b0;
    bist_sel = 5'(random_word());
    bist_addr = 9'(random_word());
    bist_wen = random_word()[0];
    bist_din = random_beat();
  endtask

  task automatic bist_drain_reads();
    wait_cycles(BistReadLatency + 2);
  endtask

  task automatic wait_bist_ready(input bit level, input int limit);
    int waited;
    waited = 0;
    while (bist_ready !== level && waited < limit) begin
      clk_drive_point();
      waited++;
    end
    if (bist_ready !== level)
      fail($sformatf("bist_ready did not go to %0b within %0d cycles", level, limit));
  endtask

  // resets

  task automatic pulse_core_reset(input int length);
    rst_n = 1'b0;
    repeat (length) clk_drive_point();
    rst_n = 1'b1;
  endtask

  task automatic pulse_axi_reset(input int length);
    int unsigned start;
    axi_rst_n = 1'b0;
    start = axi_samples;
    while (axi_samples < start + length) clk_drive_point();
    axi_rst_n = 1'b1;
  endtask

  task automatic pulse_both_resets(input int core_length, input int axi_length, input int axi_delay);
    fork
      pulse_core_reset(core_length);
      begin
        repeat (axi_delay) clk_drive_point();
        pulse_axi_reset(axi_length);
      end
    join
  endtask

  // start-up

  int unsigned seed;
  string test_name;

  task automatic init_bench();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    edge_valid = 1'b0;
    edge_data = 64'd0;
    edge_last = 1'b0;
    dist_ready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 12'd0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'd0;
    s_axi_wstrb = 4'h0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'd0;
    s_axi_rready = 1'b0;
    bist_en = 1'b0;
    bist_valid = 1'b0;
    bist_sel = 5'd0;
    bist_addr = 9'd0;
    bist_wen = 1'b0;
    bist_din = 64'd0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    step = "start";
    error_count = 0;
    windows_queued = 0;
    load_done = 0;
    drain_done = 0;
    windows_completed = 0;
    windows_abandoned = 0;
    edge_beat = 0;
    dist_beat = 0;
    last_window_cycles = 0;
    last_window_errors = 2'b00;
    last_end_edge = 0;
    early_accept_edge = 0;
    window_mismatches = 0;
    for (int slot = 0; slot < 2; slot++) begin
      slot_last_mode[slot] = LastNormal;
      slot_early_beat[slot] = -1;
      slot_early_parity[slot] = -1;
      slot_errors[slot] = 2'b00;
      slot_start_edge[slot] = 0;
      slot_name[slot] = "";
    end

    edge_gap_permille = 0;
    edge_gap_max = 1;
    edge_gap_left = 0;
    edge_hold = 1'b0;
    edge_presented_window = 0;
    edge_presented_beat = 0;
    edge_seen_fire = 1'b0;
    dist_ready_permille = 1000;
    dist_end_parity = -1;
    dist_gate_last = 1'b0;
    dist_release_edge = 0;
    dist_last_waiting = 1'b0;
    dist_hold_armed = 1'b0;
    dist_hold_data = 64'd0;
    dist_hold_last = 1'b0;

    // both pins are low from time 0, so nothing is judged until the
    // synchronizers have carried that reset to the flops
    core_pin_hist = 8'h00;
    axi_pin_hist = 8'h00;
    bist_en_hist = 8'h00;
    active_hist = 8'h00;
    for (int index = 0; index < 16; index++)
      axi_edge_state[index] = 2'b00;
    sample_edge = 0;
    axi_samples = 0;

    model_epoch = 1;
    for (int sel = 0; sel < 8; sel++)
      for (int address = 0; address < 512; address++) begin
        buffer_model[sel][address] = 64'd0;
        buffer_epoch[sel][address] = 0;
      end
    for (int macro = 0; macro < 8; macro++)
      for (int address = 0; address < 256; address++) begin
        stack_model[macro][address] = 32'd0;
        stack_epoch[macro][address] = 0;
      end
    for (int index = 0; index < 8; index++) begin
      due_valid[index] = 1'b0;
      due_known[index] = 1'b0;
      due_optional[index] = 1'b0;
      due_data[index] = 64'd0;
    end
    bist_seen_fire = 1'b0;
    bist_reads_seen = 0;
    bist_accepts = 0;

    axi_aw_took = 1'b0;
    axi_w_took = 1'b0;
    axi_b_took = 1'b0;
    axi_ar_took = 1'b0;
    axi_r_took = 1'b0;
    axi_reset_hit = 1'b0;
    axi_r_data = 32'd0;
    axi_write_open = 1'b0;
    axi_read_open = 1'b0;
    b_hold = 1'b0;
    r_hold = 1'b0;
    b_hold_resp = 2'b00;
    r_hold_data = 32'd0;
    r_hold_resp = 2'b00;
    axi_ready_permille = 1000;
    axi_order_lag = 0;
  endtask

  // both resets from power-up, long enough for the slower clock
  task automatic power_on_reset();
    wait_cycles(2 * ResetCycles + 2);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_cycles(4);
  endtask

  task automatic watchdog(input int unsigned limit);
    #(real'(limit) * period_ns * 1ns);
    fail($sformatf("watchdog: run did not finish within %0d cycles", limit));
    finish_bench();
  endtask

  // tests

  task automatic set_streams(input int gap_permille, input int gap_max, input int ready_permille);
    edge_gap_permille = gap_permille;
    edge_gap_max = gap_max;
    dist_ready_permille = ready_permille;
  endtask

  task automatic check_last_event(input int unsigned expected_count);
    check_window_event(expected_count, last_window_cycles, last_window_errors);
  endtask

  task automatic test_workload();
    int unsigned worst;
    int windows;
    step = "workload";
    set_streams(0, 1, 1000);
    windows = 2;
    for (int index = 0; index < windows; index++)
      queue_case_window("workload", LastNormal, -1, -1);
    wait_drained(windows);
    worst = 0;
    foreach (window_cycles_log[index])
      if (window_cycles_log[index] > worst)
        worst = window_cycles_log[index];
    $display("FIGURE window_cycles %0d", worst);
    if (worst > WindowLimit)
      fail($sformatf("window time %0d cycles, limit %0d", worst, WindowLimit));
    check_window_event(windows, last_window_cycles, 2'b00);
  endtask

  task automatic randomize_streams();
    case (random_below(4))
      0: set_streams(0, 1, 1000);
      1: set_streams(100, 3, 900);
      2: set_streams(400, 2, 700);
      default: set_streams(700, 5, 500);
    endcase
    axi_ready_permille = random_below(2) == 0 ? 1000 : 400;
  endtask

  // BIST inputs toggle at random while bist_en is low, and must be ignored
  bit bist_noise;

  task automatic bist_noise_loop();
    while (bist_noise) begin
      clk_drive_point();
      if (bist_noise) begin
        bist_valid = random_word()[0];
        bist_sel = 5'(random_word());
        bist_addr = 9'(random_word());
        bist_wen = random_word()[0];
        bist_din = random_beat();
      end
    end
    bist_valid = 1'b0;
  endtask

  task automatic test_random();
    int windows;
    step = "random";
    windows = 4;
    bist_noise = 1'b1;
    fork
      bist_noise_loop();
    join_none
    for (int index = 0; index < windows; index++) begin
      randomize_streams();
      queue_random_window(int'((seed * 4 + index) % 6));
      if (index > 0) begin
        wait_drained(index);
        check_window_event(index, window_cycles_log[index - 1], 2'b00);
      end
    end
    wait_drained(windows);
    bist_noise = 1'b0;
    check_window_event(windows, window_cycles_log[windows - 1], 2'b00);
  endtask

  task automatic test_scan_mode();
    logic [31:0] value;
    step = "test mode";
    test_mode = 1'b1;
    wait_cycles(4);
    expect_register(RegId, 32'hffffffff, IdValue, "ID in test mode");
    axi_write(RegCtrl, 32'h0);
    expect_register(RegCtrl, 32'h1, 32'h0, "CTRL written in test mode");

    // the pin reaches the flops without the synchronizer's two cycles
    axi_rst_n = 1'b0;
    clk_drive_point();
    if (s_axi_arready !== 1'b0 || s_axi_awready !== 1'b0)
      fail("AXI ready high one cycle after axi_rst_n fell in test mode");
    clk_drive_point();
    axi_rst_n = 1'b1;
    wait_cycles(4);
    expect_register(RegCtrl, 32'h1, 32'h1, "CTRL reset through the bypass");
    test_mode = 1'b0;
    wait_cycles(4);
    expect_register(RegId, 32'hffffffff, IdValue, "ID after test mode");
  endtask

  task automatic test_cases();
    string names [$];
    int last_mode;
    int early_beat;
    int early_parity;
    int windows;
    step = "cases";
    names = '{"empty", "full", "corners0", "corners1", "corners2", "corners3", "ties", "r3", "clamp", "random_01",
              "random_10", "random_50", "deep"};
    windows = names.size();
    set_streams(0, 1, 1000);
    for (int index = 0; index < windows; index++) begin
      last_mode = LastNormal;
      early_beat = -1;
      early_parity = -1;
      case (index)
        1: begin
          last_mode = LastEarly;
          early_beat = 1000;
          early_parity = 0;
        end
        3: last_mode = LastMissing;
        5: begin
          last_mode = LastEarlyOnly;
          early_beat = 1;
          early_parity = 1;
        end
        default: ;
      endcase
      dist_ready_permille = index == 9 ? 600 : 1000;
      queue_case_window(names[index], last_mode, early_beat, early_parity);
      if (index > 0) begin
        wait_drained(index);
        check_window_event(index, window_cycles_log[index - 1], 2'(window_errors_log[index - 1]));
      end
    end
    wait_drained(windows);
    check_window_event(windows, window_cycles_log[windows - 1], 2'(window_errors_log[windows - 1]));
  endtask

  // AXI4-Lite registers and the events between the clocks

  task automatic check_reset_registers(input bit idle = 1'b1);
    expect_register(RegId, 32'hffff_ffff, IdValue, "ID");
    expect_register(RegCtrl, 32'h1, 32'h1, "CTRL");
    if (idle)
      expect_register(RegStatus, 32'h3f, 32'h0, "STATUS");
    expect_register(RegWindowCycles, 32'h00ff_ffff, 32'h0, "WINDOW_CYCLES");
    expect_register(RegWindowCount, 32'h0000_ffff, 32'h0, "WINDOW_COUNT");
    expect_register(RegError, 32'h3, 32'h0, "ERROR");
  endtask

  task automatic poll_status_through_window();
    int phase;
    int last_phase;
    bit busy;
    bit bist_flag;
    bit core_reset;
    bit seen [5];
    int unsigned start;
    start = windows_completed;
    last_phase = PhaseIdle;
    for (int index = 0; index < 5; index++)
      seen[index] = 1'b0;
    while (windows_completed == start && !(load_done > drain_done && dist_beat > 3900)) begin
      read_status(phase, busy, bist_flag, core_reset);
      if (bist_flag || core_reset)
        fail("STATUS shows BIST_READY or CORE_RESET during a window");
      if (phase < last_phase)
        fail($sformatf("STATUS.PHASE went from %0d to %0d within a window", last_phase, phase));
      seen[phase] = 1'b1;
      last_phase = phase;
    end
    if (!(seen[PhaseLoad] && seen[PhaseColumn] && seen[PhaseRow] && seen[PhaseDrain]))
      fail("STATUS.PHASE did not show load, column, row and drain in turn");
  endtask

  // Writes of one ERROR bit across the end of a window, so that some write
  // lands next to the event that sets the other bit.
  task automatic clear_storm(input logic [31:0] bits, input int order);
    int unsigned start;
    start = windows_completed;
    wait_dist_beat(4060);
    while (windows_completed == start || cycle < last_end_edge + 40)
      axi_write(RegError, bits, 4'hf, order);
  endtask

  task automatic test_axi();
    logic [31:0] value;
    bit done;
    logic [11:0] unmapped [$];
    int unsigned disabled_until;
    int phase;
    bit busy;
    bit bist_flag;
    bit core_reset;

    step = "axi reset values";
    unmapped = '{12'h018, 12'h01c, 12'h020, 12'h100, 12'h7fc, 12'h800, 12'hffc};
    check_reset_registers();
    foreach (unmapped[index])
      expect_register(unmapped[index], 32'hffff_ffff, 32'h0, $sformatf("unmapped %03h", unmapped[index]));

    step = "axi read-only and unmapped writes";
    axi_write(RegId, 32'h0, 4'hf, 0);
    axi_write(RegStatus, 32'hffff_ffff, 4'hf, 1);
    axi_write(RegWindowCycles, 32'hffff_ffff, 4'hf, 2);
    axi_write(RegWindowCount, 32'hffff_ffff, 4'hf, 0);
    foreach (unmapped[index])
      axi_write(unmapped[index], 32'hffff_ffff, 4'hf, index % 3);
    check_reset_registers();
    foreach (unmapped[index])
      expect_register(unmapped[index], 32'hffff_ffff, 32'h0, $sformatf("unmapped %03h", unmapped[index]));

    step = "axi strobes and order";
    axi_write(RegCtrl, 32'h0, 4'h0, 0);
    expect_register(RegCtrl, 32'h1, 32'h1, "CTRL after a write without strobes");
    axi_write(RegCtrl, 32'h0, 4'he, 1);
    expect_register(RegCtrl, 32'h1, 32'h1, "CTRL after a write without byte 0");
    axi_order_lag = 3;
    axi_write(RegCtrl, 32'hffff_fffe, 4'h1, 1);
    expect_register(RegCtrl, 32'h1, 32'h0, "CTRL after address-first write");
    axi_write(RegCtrl, 32'h1, 4'h1, 2);
    expect_register(RegCtrl, 32'h1, 32'h1, "CTRL after data-first write");
    axi_order_lag = 0;
    axi_write(RegCtrl, 32'h0, 4'hf, 2);
    expect_register(RegCtrl, 32'h1, 32'h0, "CTRL after data-first write");
    axi_write(RegCtrl, 32'h1, 4'hf, 1);
    expect_register(RegCtrl, 32'h1, 32'h1, "CTRL after address-first write");

    step = "axi address bits 1:0";
    for (int low = 1; low < 4; low++)
      expect_register(RegId | 12'(low), 32'hffff_ffff, IdValue, "ID at an unaligned address");
    axi_write(RegCtrl | 12'h2, 32'h0);
    expect_register(RegCtrl | 12'h1, 32'h1, 32'h0, "CTRL written at an unaligned address");
    axi_write(RegCtrl | 12'h3, 32'h1);
    expect_register(RegCtrl, 32'h1, 32'h1, "CTRL written at an unaligned address");
    expect_register(12'h01b, 32'hffff_ffff, 32'h0, "unmapped 01b");

    step = "axi write and read together";
    axi_transfer(1'b1, RegCtrl, 32'h0, 4'hf, 0, 1'b1, RegCtrl, value, done, 1'b0);
    if (!done || value[0] !== 1'b0)
      fail($sformatf("read of CTRL with a write of 0 in the same cycle gave %08h", value));
    axi_transfer(1'b1, RegCtrl, 32'h1, 4'hf, 0, 1'b1, RegCtrl, value, done, 1'b0);
    if (!done || value[0] !== 1'b1)
      fail($sformatf("read of CTRL with a write of 1 in the same cycle gave %08h", value));
    axi_transfer(1'b1, 12'h024, 32'h5a5a_5a5a, 4'hf, 0, 1'b1, RegId, value, done, 1'b0);
    if (!done || value !== IdValue)
      fail($sformatf("ID read beside an unmapped write gave %08h", value));

    step = "axi response backpressure";
    axi_ready_permille = 250;
    for (int index = 0; index < 6; index++) begin
      axi_write(RegCtrl, 32'(index % 2), 4'hf, index % 3);
      expect_register(RegCtrl, 32'h1, 32'(index % 2), "CTRL under backpressure");
      expect_register(RegId, 32'hffff_ffff, IdValue, "ID under backpressure");
    end
    axi_write(RegCtrl, 32'h1);
    axi_ready_permille = 1000;

    step = "axi status during a window, events on even edges";
    set_streams(0, 1, 1000);
    dist_end_parity = 0;
    wait_slot_free();
    make_random_window(free_slot(), 0);
    compute_reference(free_slot());
    commit_window(LastEarly, 1001, 0);
    poll_status_through_window();
    clear_storm(32'h2, 0);
    if (early_accept_edge % 2 != 0 || last_end_edge % 2 != 0)
      fail("window events did not fall on even edges");
    check_window_event(1, last_window_cycles, 2'b01, 1'b0);
    axi_write(RegError, 32'h1, 4'h0);
    expect_register(RegError, 32'h3, 32'h1, "ERROR after a clear without strobes");
    axi_write(RegError, 32'h0);
    expect_register(RegError, 32'h3, 32'h1, "ERROR after writing 0");
    axi_write(RegError, 32'h1);
    expect_register(RegError, 32'h3, 32'h0, "ERROR after clearing");
    read_status(phase, busy, bist_flag, core_reset);
    if (busy || phase != PhaseIdle)
      fail("STATUS not idle after the window");

    step = "axi odd edges and CTRL.ENABLE";
    dist_end_parity = 1;
    wait_slot_free();
    make_random_window(free_slot(), 2);
    compute_reference(free_slot());
    commit_window(LastEarly, 1002, 1);
    wait_phase(PhaseRow);
    axi_write(RegCtrl, 32'h0);
    wait_slot_free();
    make_random_window(free_slot(), 3);
    compute_reference(free_slot());
    commit_window(LastEarlyOnly, 2000, -1);
    clear_storm(32'h2, 1);
    if (early_accept_edge % 2 != 1 || last_end_edge % 2 != 1)
      fail("window events did not fall on odd edges");
    check_window_event(2, last_window_cycles, 2'b01);

    // the next window waits while the block is disabled
    disabled_until = cycle + 600;
    while (cycle < disabled_until) begin
      clk_drive_point();
      if (edge_ready)
        fail("edge_ready high while CTRL.ENABLE is 0");
    end
    if (load_done != 2 || edge_beat != 0)
      fail("a window started while CTRL.ENABLE was 0");
    read_status(phase, busy, bist_flag, core_reset);
    if (busy || phase != PhaseIdle)
      fail("STATUS not idle while disabled");
    dist_end_parity = -1;
    axi_write(RegCtrl, 32'h1);
    wait_drained(3);
    check_window_event(3, last_window_cycles, 2'b11);
  endtask

  // macro BIST port

  task automatic bist_pattern();
    int unsigned reads_before;
    int reads;
    logic [8:0] addresses [$];
    logic [8:0] address;
    int port;

    addresses = '{9'd0, 9'd511};
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      addresses.push_back(9'(1 << bit_index));
      addresses.push_back(9'(511 ^ (1 << bit_index)));
    end
    reads_before = bist_reads_seen;
    reads = 0;
    clk_drive_point();

    for (int sel = 0; sel < 8; sel++)
      foreach (addresses[index])
        bist_op(5'(sel), addresses[index], 1'b1, random_beat());
    for (int macro = 0; macro < 8; macro++)
      foreach (addresses[index]) begin
        port = index % 2;
        address = addresses[index];
        if (address[7:0] == 8'd0 && index != 0)
          continue;
        address[8] = random_word()[0];
        bist_op(5'(16 + 2 * macro + port), address, 1'b1, random_beat());
      end
    for (int sel = 8; sel < 16; sel++)
      bist_op(5'(sel), addresses[sel], 1'b1, random_beat());

    // read back, stacks through the other port
    for (int sel = 0; sel < 8; sel++)
      foreach (addresses[index]) begin
        bist_op(5'(sel), addresses[index], 1'b0, random_beat());
        reads++;
      end
    for (int macro = 0; macro < 8; macro++)
      foreach (addresses[index]) begin
        port = 1 - index % 2;
        bist_op(5'(16 + 2 * macro + port), {random_word()[0], addresses[index][7:0]}, 1'b0, random_beat());
        reads++;
      end
    for (int sel = 8; sel < 16; sel++) begin
      bist_op(5'(sel), addresses[sel], 1'b0, random_beat());
      reads++;
    end

    // write then read on the next edge
    for (int index = 0; index < 8; index++) begin
      port = random_below(24);
      port = port < 8 ? port : port + 8;
      address = 9'(random_word());
      bist_op(5'(port), address, 1'b1, random_beat());
      bist_op(5'(port < 16 ? port : port ^ 1), address, 1'b0, random_beat());
      reads++;
    end

    // leave a stack write as the last access, so that a window that follows
    // would show any BIST write reaching the macros
    bist_op(5'd31, 9'(random_word()), 1'b1, random_beat());
    bist_idle();
    bist_drain_reads();
    if (bist_reads_seen - reads_before != reads)
      fail($sformatf("%0d BIST reads returned data, %0d expected", bist_reads_seen - reads_before, reads));
  endtask

  task automatic bist_read_buffer(input int words);
    int unsigned reads_before;
    int sel;
    int address;
    reads_before = bist_reads_seen;
    clk_drive_point();
    for (int index = 0; index < words; index++) begin
      if (words >= 4096) begin
        sel = index / 512;
        address = index % 512;
      end else begin
        sel = random_below(8);
        address = random_below(512);
      end
      bist_op(5'(sel), 9'(address), 1'b0, random_beat());
    end
    bist_idle();
    bist_drain_reads();
    if (bist_reads_seen - reads_before != words)
      fail("BIST buffer reads lost");
  endtask

  // Accesses that change every cycle while bist_ready is low must all be
  // ignored; the first one after bist_ready rises is taken.
  task automatic bist_ignored_until_ready(input int limit);
    int waited;
    waited = 0;
    clk_drive_point();
    while (!bist_seen_fire && waited < limit) begin
      bist_valid = 1'b1;
      bist_sel = 5'(random_below(8));
      bist_addr = 9'(random_word());
      bist_wen = 1'b1;
      bist_din = random_beat();
      clk_drive_point();
      waited++;
    end
    bist_idle();
    if (!bist_seen_fire)
      fail("bist_ready never rose");
  endtask

  task automatic bist_window(input int trigger);
    int unsigned started;
    int unsigned ready_edge;
    bit window_ran;
    string names [5];
    names = '{"before the first beat", "load", "column", "row", "drain"};
    step = {"bist raised in ", names[trigger]};
    started = windows_completed;
    case (trigger)
      0: begin
        clk_drive_point();
        bist_en = 1'b1;
        clk_drive_point();
        edge_hold = 1'b0;
      end
      1: begin
        wait_edge_beat(100 + random_below(1800));
        bist_en = 1'b1;
      end
      2: begin
        wait_phase(PhaseColumn);
        wait_cycles(random_below(2000));
        bist_en = 1'b1;
      end
      3: begin
        wait_phase(PhaseRow);
        wait_cycles(random_below(2000));
        bist_en = 1'b1;
      end
      default: begin
        wait_dist_beat(1 + random_below(4000));
        bist_en = 1'b1;
      end
    endcase
    bist_ignored_until_ready(60000);
    ready_edge = cycle;
    window_ran = windows_completed != started;
    if (trigger != 0 && !window_ran)
      fail("bist_ready rose before the window finished");
    if (window_ran && ready_edge > last_end_edge + 64)
      fail($sformatf("bist_ready rose %0d cycles after the window ended", ready_edge - last_end_edge));
    if (trigger == 0)
      $display("bist_en one cycle before the first beat: window ran first %0b", window_ran);
    bist_read_buffer(trigger == 4 ? 4096 : 64);
  endtask

  task automatic test_bist();
    int unsigned accepts;
    int phase;
    bit busy;
    bit bist_flag;
    bit core_reset;

    step = "bist disabled";
    clk_drive_point();
    accepts = bist_accepts;
    bist_valid = 1'b1;
    bist_sel = 5'd0;
    bist_addr = 9'd5;
    bist_wen = 1'b1;
    bist_din = random_beat();
    wait_cycles(20);
    bist_idle();
    if (bist_accepts != accepts)
      fail("BIST access taken with bist_en low");

    step = "bist every macro port";
    bist_en = 1'b1;
    wait_bist_ready(1'b1, 40);
    wait_cycles(4);
    read_status(phase, busy, bist_flag, core_reset);
    if (!bist_flag)
      fail("STATUS.BIST_READY low with bist_ready high");
    bist_pattern();

    // each window starts with the macros as BIST left them
    set_streams(0, 1, 1000);
    edge_hold = 1'b1;
    queue_random_window(5);
    bist_en = 1'b0;
    for (int trigger = 0; trigger < 5; trigger++) begin
      bist_window(trigger);
      bist_pattern();
      if (trigger < 4) begin
        queue_random_window(trigger % 2 == 0 ? 0 : 2);
        wait_cycles(30);
        if (load_done != drain_done || edge_beat != 0)
          fail("window started while bist_ready was high");
      end
      bist_en = 1'b0;
      wait_cycles(4);
      if (bist_ready)
        fail("bist_ready still high after bist_en fell");
    end
    wait_drained(windows_queued);
  endtask

  // resets

  task automatic wait_phase_point(input int phase);
    case (phase)
      PhaseLoad: wait_edge_beat(10 + random_below(2000));
      PhaseColumn: begin
        wait_phase(PhaseColumn);
        wait_cycles(random_below(3000));
      end
      PhaseRow: begin
        wait_phase(PhaseRow);
        wait_cycles(random_below(3000));
      end
      default: wait_dist_beat(1 + random_below(4000));
    endcase
  endtask

  // Hold the last distance beat so the window ends at a chosen edge of the
  // chosen parity, and return that edge.
  task automatic schedule_window_end(input int parity, input int lead, output int unsigned end_edge);
    int waited;
    dist_gate_last = 1'b1;
    dist_release_edge = 32'hffff_ffff;
    waited = 0;
    while (!dist_last_waiting) begin
      clk_drive_point();
      waited++;
      if (waited > 60000) begin
        fail("last distance beat never offered");
        finish_bench();
      end
    end
    end_edge = cycle + 6 + lead;
    if (int'(end_edge % 2) != parity)
      end_edge++;
    dist_release_edge = end_edge;
  endtask

  task automatic test_reset_core();
    int unsigned count;
    int unsigned end_edge;
    int unsigned completed;
    logic [31:0] value;
    bit done;
    int phase;
    bit busy;
    bit bist_flag;
    bit core_reset;
    int offsets [$];

    step = "core reset after an odd number of windows";
    set_streams(0, 1, 1000);
    queue_random_window(1);
    wait_drained(1);
    check_last_event(1);
    pulse_core_reset(ResetCycles);
    wait_cycles(10);
    expect_count_stays(1, 150);
    expect_register(RegWindowCycles, 32'h00ff_ffff, last_window_cycles, "WINDOW_CYCLES after a core reset");

    step = "core reset with AXI traffic";
    rst_n = 1'b0;
    wait_cycles(6);
    read_status(phase, busy, bist_flag, core_reset);
    if (!core_reset)
      fail("STATUS.CORE_RESET low during a core reset");
    axi_write(RegCtrl, 32'h0);
    expect_register(RegCtrl, 32'h1, 32'h0, "CTRL written during a core reset");
    expect_register(RegWindowCount, 32'hffff, 32'd1, "WINDOW_COUNT during a core reset");
    rst_n = 1'b1;
    wait_cycles(8);
    read_status(phase, busy, bist_flag, core_reset);
    if (core_reset || busy)
      fail("STATUS shows reset or busy after the core reset");

    step = "core reset keeps CTRL.ENABLE at 0";
    queue_random_window(0);
    wait_cycles(300);
    if (edge_beat != 0 || load_done != 1)
      fail("window started while CTRL.ENABLE was 0");
    axi_write(RegCtrl, 32'h1);

    // a window waits behind the one that is reset, so its first beat meets
    // the first edge after the reset
    step = "core reset in each phase";
    for (int phase_index = PhaseLoad; phase_index <= PhaseDrain; phase_index++) begin
      if (windows_queued - drain_done < 2)
        queue_random_window(1);
      wait_phase_point(phase_index);
      pulse_core_reset(ResetCycles);
    end
    wait_drained(windows_queued);
    check_last_event(windows_completed);

    // the engines hold line state between fills, so reset them mid-row
    step = "core reset in the row pass";
    for (int index = 0; index < 3; index++) begin
      if (windows_queued - drain_done < 2)
        queue_random_window(2 + index);
      wait_phase_point(PhaseRow);
      pulse_core_reset(ResetCycles);
    end
    wait_drained(windows_queued);
    check_last_event(windows_completed);

    step = "core reset around a BIST access";
    bist_en = 1'b1;
    wait_bist_ready(1'b1, 40);
    rst_n = 1'b0;
    wait_bist_ready(1'b0, 8);
    fork
      begin
        wait_cycles(ResetCycles);
        rst_n = 1'b1;
      end
    join_none
    clk_drive_point();
    bist_op(5'd6, 9'd300, 1'b1, random_beat(), 40);
    bist_op(5'd6, 9'd300, 1'b0, random_beat());
    bist_op(5'd21, 9'd17, 1'b1, random_beat());
    bist_op(5'd20, 9'd17, 1'b0, random_beat());
    bist_idle();
    bist_drain_reads();
    bist_en = 1'b0;
    wait_cycles(10);

    step = "core reset around an AXI write";
    for (int offset = -3; offset <= 4; offset++) begin
      fork
        axi_write(RegCtrl, 32'(offset < 0 ? 0 : offset % 2));
        begin
          wait (s_axi_awvalid === 1'b1);
          clk_drive_point();
          wait_cycles(3 + offset);
          pulse_core_reset(ResetCycles);
        end
      join
      wait_cycles(8);
      expect_register(RegCtrl, 32'h1, 32'(offset < 0 ? 0 : offset % 2), "CTRL written beside a core reset");
      if (offset < 0 || offset % 2 == 0) begin
        wait_cycles(4);
        repeat (12) begin
          if (edge_ready)
            fail("edge_ready high with CTRL.ENABLE 0 after a core reset");
          clk_drive_point();
        end
      end
    end
    axi_write(RegCtrl, 32'h1);

    step = "core reset around an AXI read";
    for (int offset = -3; offset <= 4; offset++) begin
      fork
        read_status(phase, busy, bist_flag, core_reset);
        begin
          wait (s_axi_arvalid === 1'b1);
          clk_drive_point();
          wait_cycles(3 + offset);
          pulse_core_reset(ResetCycles);
        end
      join
    end

    // a window that ends two cycles or less before the core enters reset may
    // lose its event, one that ends later may not
    step = "core reset around the end of a window";
    offsets = '{-2, 0, 1, 3};
    queue_random_window(1);
    foreach (offsets[index]) begin
      if (index + 1 < offsets.size())
        queue_random_window(index % 2 == 0 ? 2 : 1);
      read_count(count);
      completed = windows_completed;
      schedule_window_end(index % 2, offsets[index] < 0 ? -offsets[index] : 0, end_edge);
      wait_until_cycle(end_edge + offsets[index] - 1);
      pulse_core_reset(ResetCycles);
      wait_until_cycle(end_edge);
      dist_gate_last = 1'b0;
      wait_cycles(40);
      begin
        int unsigned now_count;
        read_count(now_count);
        if (windows_completed == completed && now_count != count)
          fail("WINDOW_COUNT moved for an abandoned window");
        if (offsets[index] <= -2 && windows_completed != completed)
          fail("window completed although the core was in reset at its last beat");
        if (offsets[index] >= 1 && now_count != count + 1)
          fail($sformatf("event of a window that ended %0d cycles before the core reset was lost", offsets[index] + 2));
        if (now_count != count && now_count != count + 1)
          fail($sformatf("WINDOW_COUNT went from %0d to %0d at one window end", count, now_count));
        if (now_count == count + 1)
          expect_register(RegWindowCycles, 32'h00ff_ffff, last_window_cycles, "WINDOW_CYCLES");
        expect_count_stays(now_count, 100);
        $display("core reset %0d cycles after the window end: WINDOW_COUNT %0d to %0d", offsets[index], count, now_count);
      end
    end

    step = "core reset from random traffic";
    read_count(count);
    completed = windows_completed;
    randomize_streams();
    axi_ready_permille = 1000;
    queue_random_window(0);
    queue_random_window(4);
    wait_cycles(200 + random_below(10000));
    pulse_core_reset(ResetCycles + random_below(4));
    set_streams(0, 1, 1000);
    wait_drained(windows_queued);
    check_last_event(count + windows_completed - completed);
  endtask

  task automatic test_reset_axi();
    int unsigned count;
    int unsigned end_edge;

    logic [31:0] value;
    bit done;
    int phase;
    bit busy;
    bit bist_flag;
    bit core_reset;
    int offsets [$];
    int expected [$];

    step = "AXI reset after an odd number of windows";
    set_streams(0, 1, 1000);
    queue_random_window(1);
    wait_drained(1);
    check_last_event(1);
    pulse_axi_reset(ResetCycles);
    wait_cycles(6);
    expect_count_stays(0, 200);
    check_reset_registers();

    step = "AXI write response pending across an AXI reset";
    axi_ready_permille = 0;
    fork
      begin
        axi_transfer(1'b1, RegCtrl, 32'h0, 4'hf, 0, 1'b0, 12'd0, value, done, 1'b0);
        if (done)
          fail("write response taken with s_axi_bready low");
      end
      begin
        wait (s_axi_bvalid === 1'b1);
        clk_drive_point();
        pulse_axi_reset(ResetCycles);
      end
    join
    axi_ready_permille = 1000;
    wait_cycles(6);
    if (s_axi_bvalid !== 1'b0)
      fail("s_axi_bvalid still high after an AXI reset");
    expect_register(RegCtrl, 32'h1, 32'h1, "CTRL after a response lost in reset");

    step = "AXI write lost in an AXI reset";
    axi_order_lag = 6;
    fork
      begin
        axi_transfer(1'b1, RegCtrl, 32'h0, 4'hf, 1, 1'b0, 12'd0, value, done, 1'b0);
        if (done)
          fail("write completed across an AXI reset");
      end
      begin
        wait (s_axi_awvalid === 1'b1);
        wait (s_axi_awvalid === 1'b0);
        pulse_axi_reset(ResetCycles);
      end
    join
    axi_order_lag = 0;
    wait_cycles(6);
    expect_register(RegCtrl, 32'h1, 32'h1, "CTRL after a write lost in reset");

    step = "AXI access held through an AXI reset";
    fork
      pulse_axi_reset(ResetCycles);
      begin
        while (!axi_reset_hit) clk_drive_point();
        axi_transfer(1'b1, RegCtrl, 32'h0, 4'hf, 0, 1'b1, RegId, value, done, 1'b1);
        if (!done || value !== IdValue)
          fail($sformatf("access held through an AXI reset gave %08h", value));
      end
    join
    expect_register(RegCtrl, 32'h1, 32'h0, "CTRL written at the first edge after an AXI reset");
    axi_write(RegCtrl, 32'h1);

    step = "AXI reset with BIST";
    bist_en = 1'b1;
    wait_bist_ready(1'b1, 40);
    fork
      pulse_axi_reset(ResetCycles);
      begin
        wait_bist_ready(1'b0, 20);
        clk_drive_point();
        bist_op(5'd3, 9'd17, 1'b1, random_beat(), 40);
        bist_op(5'd3, 9'd17, 1'b0, random_beat());
        bist_op(5'd31, 9'd200, 1'b1, random_beat());
        bist_op(5'd30, 9'd200, 1'b0, random_beat());
        bist_idle();
      end
    join
    bist_drain_reads();
    bist_en = 1'b0;
    wait_cycles(10);

    step = "AXI reset keeps the core's CTRL.ENABLE";
    axi_write(RegCtrl, 32'h0);
    queue_random_window(0);
    wait_cycles(20);
    axi_rst_n = 1'b0;
    repeat (40) begin
      clk_drive_point();
      if (edge_beat != 0 || load_done != drain_done)
        fail("window started during an AXI reset with CTRL.ENABLE 0");
    end
    axi_rst_n = 1'b1;
    wait_cycles(40);
    if (edge_beat == 0 && load_done == drain_done)
      fail("window did not start after the AXI reset set CTRL.ENABLE to 1");

    step = "AXI reset in each phase";
    for (int phase_index = PhaseLoad; phase_index <= PhaseDrain; phase_index++) begin
      wait_phase_point(phase_index);
      if (phase_index == PhaseDrain && dist_beat > 3000)
        fail("drain reset placed too late");
      fork
        pulse_axi_reset(ResetCycles);
        begin
          while (!axi_reset_hit) clk_drive_point();
          axi_transfer(1'b0, 12'd0, 32'd0, 4'h0, 0, 1'b1, RegWindowCount, value, done, 1'b1);
          if (!done || value[15:0] != 16'd0)
            fail($sformatf("WINDOW_COUNT read at the first edge after an AXI reset gave %08h", value));
        end
      join
    end
    wait_drained(2);
    // the last reset ended long before the event, which is recorded
    check_last_event(1);

    step = "AXI reset around the end of a window";
    offsets = '{-30, -6, 1};
    expected = '{1, 0, -1};
    queue_random_window(1);
    foreach (offsets[index]) begin
      int unsigned target;
      if (index + 1 < offsets.size())
        queue_random_window(2);
      target = drain_done + 1;
      schedule_window_end(index % 2, offsets[index] < 0 ? -offsets[index] : 0, end_edge);
      wait_until_cycle(end_edge + offsets[index] - 1);
      pulse_axi_reset(ResetCycles);
      wait_until_cycle(end_edge);
      dist_gate_last = 1'b0;
      wait_drained(target);
      wait_cycles(40);
      read_count(count);
      if (expected[index] >= 0 && count != expected[index])
        fail($sformatf("AXI reset %0d cycles from the window end: WINDOW_COUNT %0d, expected %0d",
                       offsets[index], count, expected[index]));
      if (count > 1)
        fail($sformatf("WINDOW_COUNT %0d after an AXI reset and one event", count));
      if (count == 1)
        expect_register(RegWindowCycles, 32'h00ff_ffff, last_window_cycles, "WINDOW_CYCLES");
      expect_count_stays(count, 100);
      $display("AXI reset %0d cycles from the window end: WINDOW_COUNT %0d", offsets[index], count);
    end

    step = "AXI reset around an AXI write";
    for (int offset = -3; offset <= 4; offset++) begin
      fork
        begin
          axi_transfer(1'b1, RegCtrl, 32'h0, 4'hf, offset % 3 < 0 ? 0 : offset % 3, 1'b0, 12'd0, value, done, 1'b0);
        end
        begin
          wait (s_axi_awvalid === 1'b1 || s_axi_wvalid === 1'b1);
          clk_drive_point();
          wait_cycles(3 + offset);
          pulse_axi_reset(ResetCycles);
        end
      join
      wait_cycles(6);
      expect_register(RegCtrl, 32'h1, 32'h1, "CTRL after an AXI reset");
      expect_count_stays(0, 20);
    end

    step = "AXI reset around an AXI read";
    for (int offset = -3; offset <= 4; offset++) begin
      fork
        begin
          axi_transfer(1'b0, 12'd0, 32'd0, 4'h0, 0, 1'b1, RegId, value, done, 1'b0);
          if (done && value !== IdValue)
            fail($sformatf("ID read beside an AXI reset gave %08h", value));
        end
        begin
          wait (s_axi_arvalid === 1'b1);
          clk_drive_point();
          wait_cycles(3 + offset);
          pulse_axi_reset(ResetCycles);
        end
      join
      wait_cycles(6);
    end
    check_reset_registers();
  endtask

  task automatic test_reset_both();
    int unsigned count;
    int unsigned end_edge;
    logic [31:0] value;
    bit done;
    int offsets [$];

    step = "both resets from random traffic";
    randomize_streams();
    axi_ready_permille = 1000;
    queue_random_window(0);
    fork
      begin
        wait_cycles(200 + random_below(9000));
        pulse_both_resets(ResetCycles, ResetCycles, random_below(3));
      end
      begin
        repeat (40) begin
          axi_transfer(1'b1, RegCtrl, 32'h1, 4'hf, random_below(3), 1'b1, RegWindowCount, value, done, 1'b0);
          wait_cycles(random_below(200));
        end
      end
    join
    axi_ready_permille = 1000;
    set_streams(0, 1, 1000);
    check_reset_registers(1'b0);

    step = "both resets in each phase";
    for (int phase_index = PhaseLoad; phase_index <= PhaseDrain; phase_index++) begin
      if (windows_queued - drain_done < 2)
        queue_random_window(1);
      wait_phase_point(phase_index);
      fork
        begin
          if (phase_index % 2 == 0)
            pulse_both_resets(ResetCycles, ResetCycles, phase_index - 1);
          else begin
            axi_rst_n = 1'b0;
            wait_cycles(phase_index);
            pulse_core_reset(ResetCycles);
            wait_cycles(8);
            axi_rst_n = 1'b1;
          end
        end
        begin
          while (!axi_reset_hit) clk_drive_point();
          axi_transfer(1'b1, RegCtrl, 32'h1, 4'hf, 0, 1'b1, RegWindowCount, value, done, 1'b1);
          if (!done || value[15:0] != 16'd0)
            fail($sformatf("WINDOW_COUNT read at the first edge after both resets gave %08h", value));
        end
      join
    end
    wait_drained(windows_queued);
    check_last_event(1);

    step = "both resets around the end of a window";
    offsets = '{0, 3};
    queue_random_window(1);
    foreach (offsets[index]) begin
      if (index + 1 < offsets.size())
        queue_random_window(2);
      schedule_window_end(1 - index % 2, 0, end_edge);
      wait_until_cycle(end_edge + offsets[index] - 1);
      pulse_both_resets(ResetCycles, ResetCycles, 0);
      wait_until_cycle(end_edge);
      dist_gate_last = 1'b0;
      wait_cycles(40);
      expect_count_stays(0, 100);
      check_reset_registers(1'b0);
    end
    queue_random_window(1);
    wait_drained(windows_queued);
    check_last_event(1);
  endtask

  initial begin
    int unsigned limit;
    init_bench();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ {32'(seed), 32'(seed) * 32'h2545_f491};
    limit = 400_000;
    // after the clock process has read period_ns
    #0;
    fork
      watchdog(limit);
    join_none
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    power_on_reset();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "cases": test_cases();
      "axi": test_axi();
      "bist": test_bist();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "reset_both": test_reset_both();
      "scan_mode": test_scan_mode();
      default: fail({"unknown test ", test_name});
    endcase
    finish_bench();
  end

endmodule
