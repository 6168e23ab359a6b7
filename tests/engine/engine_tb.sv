`timescale 1ns / 1ps

module engine_tb;

  import kampar_pkg::*;

  localparam int Engines = 4;
  localparam int Size = 128;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // random numbers, reproducible from +seed
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % 32'(limit));
  endfunction

  // engines
  logic [1:0]                  engine_id [Engines];
  logic                        seq_start;
  logic                        seq_pass;
  logic [Engines-1:0]          seq_done;
  logic [Engines-1:0]          rd_req_valid;
  logic [Engines-1:0]          rd_req_ready;
  logic [AddrBits-1:0]         rd_req_addr [Engines];
  logic [Engines-1:0]          rd_data_valid;
  logic [WordBits-1:0]         rd_data [Engines];
  logic [Engines-1:0]          wr_valid;
  logic [Engines-1:0]          wr_ready;
  logic [AddrBits-1:0]         wr_addr [Engines];
  logic [LanesPerWord-1:0]     wr_lanes [Engines];
  logic [WordBits-1:0]         wr_data [Engines];
  logic                        bist_en;
  logic                        bist_valid;
  logic [1:0]                  bist_sel;
  logic [StackAddrBits-1:0]    bist_addr;
  logic                        bist_wen;
  logic [StackBits-1:0]        bist_din;
  logic [Engines-1:0]          bist_dout_valid;
  logic [StackBits-1:0]        bist_dout [Engines];
  logic                        test_mode;
  logic                        scan_en;
  logic [EngineScanChains-1:0] scan_out [Engines];
  int                          bist_target;

  for (genvar e = 0; e < Engines; e++) begin : g_engine
    assign engine_id[e] = 2'(e);

    kampar_engine u_engine (
      .clk(clk),
      .rst_n(rst_n),
      .engine_id(engine_id[e]),
      .seq_start(seq_start),
      .seq_pass(seq_pass),
      .seq_done(seq_done[e]),
      .rd_req_valid(rd_req_valid[e]),
      .rd_req_ready(rd_req_ready[e]),
      .rd_req_addr(rd_req_addr[e]),
      .rd_data_valid(rd_data_valid[e]),
      .rd_data(rd_data[e]),
      .wr_valid(wr_valid[e]),
      .wr_ready(wr_ready[e]),
      .wr_addr(wr_addr[e]),
      .wr_lanes(wr_lanes[e]),
      .wr_data(wr_data[e]),
      .bist_en(bist_en),
      .bist_valid(bist_valid && bist_target == e),
      .bist_sel(bist_sel),
      .bist_addr(bist_addr),
      .bist_wen(bist_wen),
      .bist_din(bist_din),
      .bist_dout_valid(bist_dout_valid[e]),
      .bist_dout(bist_dout[e]),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .scan_in('0),
      .scan_out(scan_out[e])
    );
  end


  // window, tile buffer and expected results
  logic [15:0] window [Size][Size];
  logic [15:0] expected_column [Size][Size];
  logic [15:0] expected_row [Size][Size];
  logic [WordBits-1:0] memory [4096];

  int errors = 0;
  int checks = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // reference envelope, written straight from the line rules
  function automatic int floor_divide(input int numerator, input int denominator);
    int quotient;
    quotient = numerator / denominator;
    if (numerator % denominator != 0 && numerator < 0) begin
      quotient = quotient - 1;
    end
    return quotient;
  endfunction

  int line_edge [Size];
  int line_dy [Size];
  int line_orient [Size];
  logic [15:0] line_result [Size];
  int line_pops;

  function automatic void envelope(input bit row_pass);
    int stack_vertex [Size];
    int stack_dy [Size];
    int stack_orient [Size];
    int stack_boundary [Size];
    int stack_height [Size];
    int count;
    int height;
    int vertex;
    int boundary;
    int k;
    int distance;
    int squared;
    count = 0;
    line_pops = 0;
    for (int q = 0; q < Size; q++) begin
      if (line_edge[q] != 0) begin
        height = q * q + line_dy[q] * line_dy[q];
        while (count >= 2) begin
          if ((height - stack_height[count - 1]) * (stack_vertex[count - 1] - stack_vertex[count - 2])
              <= (stack_height[count - 1] - stack_height[count - 2]) * (q - stack_vertex[count - 1])) begin
            count = count - 1;
            line_pops = line_pops + 1;
          end else begin
            break;
          end
        end
        if (count == 0) begin
          boundary = -1;
        end else begin
          vertex = stack_vertex[count - 1];
          boundary = floor_divide(height - stack_height[count - 1], 2 * (q - vertex));
          if (boundary < -1) boundary = -1;
          if (boundary > 128) boundary = 128;
        end
        stack_vertex[count] = q;
        stack_dy[count] = line_dy[q];
        stack_orient[count] = line_orient[q];
        stack_boundary[count] = boundary;
        stack_height[count] = height;
        count = count + 1;
      end
    end
    k = 0;
    for (int q = 0; q < Size; q++) begin
      while (k + 1 < count && stack_boundary[k + 1] < q) begin
        k = k + 1;
      end
      if (count == 0) begin
        line_result[q] = row_pass ? {10'd1023, 6'd0} : 16'd0;
      end else begin
        distance = q > stack_vertex[k] ? q - stack_vertex[k] : stack_vertex[k] - q;
        if (row_pass) begin
          squared = distance * distance + stack_dy[k] * stack_dy[k];
          if (squared > 1023) squared = 1023;
          line_result[q] = {squared[9:0], stack_orient[k][5:0]};
        end else begin
          line_result[q] = {1'b1, distance[6:0], 2'b00, stack_orient[k][5:0]};
        end
      end
    end
  endfunction

  int row_pops [Size];

  task automatic compute_expected();
    for (int x = 0; x < Size; x++) begin
      for (int y = 0; y < Size; y++) begin
        line_edge[y] = int'(window[y][x][15]);
        line_dy[y] = 0;
        line_orient[y] = int'(window[y][x][5:0]);
      end
      envelope(1'b0);
      for (int y = 0; y < Size; y++) begin
        expected_column[y][x] = line_result[y];
      end
    end
    for (int y = 0; y < Size; y++) begin
      for (int x = 0; x < Size; x++) begin
        line_edge[x] = int'(expected_column[y][x][15]);
        line_dy[x] = int'(expected_column[y][x][14:8]);
        line_orient[x] = int'(expected_column[y][x][5:0]);
      end
      envelope(1'b1);
      row_pops[y] = line_pops;
      for (int x = 0; x < Size; x++) begin
        expected_row[y][x] = line_result[x];
      end
    end
  endtask

  // direct search over every edge pixel, smallest column first, then smallest row
  task automatic check_expected_by_search();
    int edge_x [$];
    int edge_y [$];
    int best;
    int best_orient;
    int squared;
    int mismatches;
    logic [15:0] direct;
    mismatches = 0;
    for (int x = 0; x < Size; x++) begin
      for (int y = 0; y < Size; y++) begin
        if (window[y][x][15]) begin
          edge_x.push_back(x);
          edge_y.push_back(y);
        end
      end
    end
    for (int y = 0; y < Size; y++) begin
      for (int x = 0; x < Size; x++) begin
        best = -1;
        best_orient = 0;
        foreach (edge_x[i]) begin
          squared = (edge_x[i] - x) * (edge_x[i] - x) + (edge_y[i] - y) * (edge_y[i] - y);
          if (best < 0 || squared < best) begin
            best = squared;
            best_orient = int'(window[edge_y[i]][edge_x[i]][5:0]);
          end
        end
        if (best < 0) begin
          direct = {10'd1023, 6'd0};
        end else begin
          if (best > 1023) best = 1023;
          direct = {best[9:0], best_orient[5:0]};
        end
        if (direct !== expected_row[y][x]) begin
          if (mismatches < 5) begin
            $display("ERROR reference (%0d,%0d): envelope %h, direct search %h", x, y, expected_row[y][x], direct);
          end
          mismatches = mismatches + 1;
        end
      end
    end
    errors = errors + mismatches;
  endtask

  // windows
  task automatic load_window();
    for (int y = 0; y < Size; y++) begin
      for (int w = 0; w < Size / 4; w++) begin
        for (int lane = 0; lane < 4; lane++) begin
          memory[y * 32 + w][16 * lane +: 16] = window[y][4 * w + lane];
        end
      end
    end
  endtask

  function automatic logic [15:0] edge_pixel(input bit present);
    logic [15:0] pixel;
    pixel = 16'(next_random());
    pixel[15] = present;
    if (!present) pixel[5:0] = 6'(next_random());
    return pixel;
  endfunction

  task automatic random_window(input int percent);
    for (int y = 0; y < Size; y++) begin
      for (int x = 0; x < Size; x++) begin
        window[y][x] = edge_pixel(random_below(1000) < percent * 10);
      end
    end
  endtask

  task automatic fill_window(input bit present);
    for (int y = 0; y < Size; y++) begin
      for (int x = 0; x < Size; x++) begin
        window[y][x] = edge_pixel(present);
      end
    end
  endtask

  // rows 16 + 21 k see dy = 10 at columns 7 m .. 7 m + 5 and dy = 0 at column 7 m + 6
  task automatic pop_window();
    fill_window(1'b0);
    for (int y = 0; y < Size; y++) begin
      for (int x = 0; x < Size; x++) begin
        if (x % 7 == 6 && y % 21 == 16) window[y][x] = edge_pixel(1'b1);
        if (x % 7 != 6 && y % 21 == 6) window[y][x] = edge_pixel(1'b1);
      end
    end
  endtask

  // long falling then rising dy along the rows, for example dy = 63 - x at row 64
  task automatic ramp_window();
    fill_window(1'b0);
    for (int x = 0; x < Size; x++) begin
      if (x < 64) begin
        window[x][x] = edge_pixel(1'b1);
      end else begin
        window[127 - (x - 64)][x] = edge_pixel(1'b1);
      end
    end
  endtask

  // every fourth row has the falling run, shifted by the engine
  task automatic staircase_window();
    fill_window(1'b0);
    for (int x = 0; x < Size; x++) begin
      window[(x * 3) % Size][x] = edge_pixel(1'b1);
      if (x % 9 == 0) window[127 - x][x] = edge_pixel(1'b1);
    end
  endtask

  // stimulus changes just after the clock edge
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  // top side of the read and write ports
  typedef struct {
    logic [AddrBits-1:0] addr;
    longint              due;
  } read_request_t;

  read_request_t read_queue [Engines][$];
  longint last_due [Engines];
  bit     lockstep_timing;
  int     stall_percent;
  int     stop_percent;
  bit     ready_history [2][Engines][2];
  int     protocol_errors = 0;
  int     reads_served [Engines];
  int     writes_taken [Engines];
  int     lockstep_extra;
  bit     lockstep_read_ready;
  bit     lockstep_write_ready;

  function automatic bit random_ready();
    return random_below(100) >= stop_percent;
  endfunction

  always @(posedge clk) begin
    int extra;
    if (!rst_n) begin
      for (int e = 0; e < Engines; e++) begin
        read_queue[e].delete();
        last_due[e] = 0;
        rd_data_valid[e] <= 1'b0;
        rd_req_ready[e] <= 1'b1;
        wr_ready[e] <= 1'b1;
        ready_history[0][e] = '{1'b1, 1'b1};
        ready_history[1][e] = '{1'b1, 1'b1};
      end
    end else begin
      lockstep_extra = random_below(100) < stall_percent ? 1 + random_below(3) : 0;
      lockstep_read_ready = random_ready();
      lockstep_write_ready = random_ready();
      for (int e = 0; e < Engines; e++) begin
        // a launch needs the ready sampled two edges earlier
        if (rd_req_valid[e] && !ready_history[0][e][1]) begin
          $display("ERROR engine %0d launched a read against a stop at cycle %0d", e, cycle);
          protocol_errors++;
        end
        if (wr_valid[e] && !ready_history[1][e][1]) begin
          $display("ERROR engine %0d launched a write against a stop at cycle %0d", e, cycle);
          protocol_errors++;
        end
        ready_history[0][e][1] = ready_history[0][e][0];
        ready_history[0][e][0] = rd_req_ready[e];
        ready_history[1][e][1] = ready_history[1][e][0];
        ready_history[1][e][0] = wr_ready[e];

        // request sampled at edge t was launched at t - 1, data is captured at t + 3
        if (rd_req_valid[e]) begin
          read_request_t request;
          extra = lockstep_timing ? lockstep_extra : (random_below(100) < stall_percent ? 1 + random_below(3) : 0);
          request.addr = rd_req_addr[e];
          request.due = cycle + 2 + extra;
          if (request.due <= last_due[e]) request.due = last_due[e] + 1;
          last_due[e] = request.due;
          read_queue[e].push_back(request);
        end
        if (read_queue[e].size() != 0 && read_queue[e][0].due == cycle) begin
          rd_data_valid[e] <= 1'b1;
          rd_data[e] <= memory[read_queue[e][0].addr];
          void'(read_queue[e].pop_front());
          reads_served[e]++;
        end else begin
          rd_data_valid[e] <= 1'b0;
          rd_data[e] <= {next_random(), next_random()};
        end

        // write-back merges lanes into the buffer
        if (wr_valid[e]) begin
          for (int lane = 0; lane < 4; lane++) begin
            if (wr_lanes[e][lane]) begin
              memory[wr_addr[e]][16 * lane +: 16] = wr_data[e][16 * lane +: 16];
            end
          end
          writes_taken[e]++;
        end

        rd_req_ready[e] <= lockstep_timing ? lockstep_read_ready : random_ready();
        wr_ready[e] <= lockstep_timing ? lockstep_write_ready : random_ready();
      end
    end
  end

  // column pass lockstep
  bit checking_lockstep = 1'b0;

  always @(posedge clk) begin
    if (checking_lockstep) begin
      for (int e = 1; e < Engines; e++) begin
        if (rd_req_valid[e] !== rd_req_valid[0] || (rd_req_valid[0] && rd_req_addr[e] !== rd_req_addr[0])
            || wr_valid[e] !== wr_valid[0] || (wr_valid[0] && wr_addr[e] !== wr_addr[0])
            || seq_done[e] !== seq_done[0]) begin
          $display("ERROR engine %0d left lockstep at cycle %0d", e, cycle);
          protocol_errors++;
          checking_lockstep = 1'b0;
        end
      end
    end
  end

  // internal hazards: stack window short of entries, fill sweep waiting for data
  int window_short = 0;
  int fill_waits = 0;
  int fill_double = 0;
  int done_pulses [Engines];

  for (genvar e = 0; e < Engines; e++) begin : g_watch
    always @(posedge clk) begin
      if (rst_n) begin
        if (g_engine[e].u_engine.u_build.candidate && g_engine[e].u_engine.u_build.several
            && g_engine[e].u_engine.u_build.slots < 3'd2) begin
          window_short++;
        end
        if (g_engine[e].u_engine.u_fill.emitting && !g_engine[e].u_engine.u_fill.data_ready) begin
          fill_waits++;
        end
        if (g_engine[e].u_engine.u_fill.emitting && g_engine[e].u_engine.u_fill.data_ready
            && g_engine[e].u_engine.u_fill.double_step) begin
          fill_double++;
        end
        if (seq_done[e]) done_pulses[e]++;
      end
    end
  end

  // the two ports of one stack macro never meet on one address
  int port_clashes = 0;

  for (genvar e = 0; e < Engines; e++) begin : g_ports
    always @(posedge clk) begin
      for (int m = 0; m < 2; m++) begin
        if (g_engine[e].u_engine.a_enable[m] && g_engine[e].u_engine.b_enable[m]
            && g_engine[e].u_engine.a_addr[m] == g_engine[e].u_engine.b_addr[m]) begin
          port_clashes++;
        end
      end
    end
  end

  // line cost: cycles between line steps, less the pops of the line that was built
  longint step_time [Engines][33];
  int     step_count [Engines];
  int     build_pops [Engines][33];
  int     fill_seconds [Engines][33];

  for (genvar e = 0; e < Engines; e++) begin : g_lines
    always @(posedge clk) begin
      if (rst_n) begin
        if (g_engine[e].u_engine.pass_start) begin
          step_count[e] = 0;
          step_time[e][0] = cycle;
          build_pops[e][0] = 0;
          fill_seconds[e][0] = 0;
        end
        if (g_engine[e].u_engine.u_build.do_pop && step_count[e] < 33) begin
          build_pops[e][step_count[e]]++;
        end
        if (g_engine[e].u_engine.u_fill.advance && g_engine[e].u_engine.u_fill.double_step
            && step_count[e] < 33) begin
          fill_seconds[e][step_count[e]]++;
        end
        if (g_engine[e].u_engine.step && step_count[e] < 32) begin
          step_count[e]++;
          step_time[e][step_count[e]] = cycle;
          build_pops[e][step_count[e]] = 0;
          fill_seconds[e][step_count[e]] = 0;
        end
      end
    end
  end

  // pass driver
  longint pass_cycles;
  int     worst_line_cost;
  int     worst_line_pops;

  task automatic run_pass(input bit row_pass, input bit lockstep);
    longint start_cycle;
    lockstep_timing = lockstep;
    for (int e = 0; e < Engines; e++) done_pulses[e] = 0;
    tick();
    seq_start <= 1'b1;
    seq_pass <= row_pass;
    tick();
    seq_start <= 1'b0;
    start_cycle = cycle;
    checking_lockstep = !row_pass;
    fork
      begin
        wait (done_pulses[0] != 0 && done_pulses[1] != 0 && done_pulses[2] != 0 && done_pulses[3] != 0);
      end
      begin
        repeat (40000) tick();
        $display("ERROR pass %0d did not finish", row_pass);
        errors++;
      end
    join_any
    disable fork;
    pass_cycles = cycle - start_cycle;
    checking_lockstep = 1'b0;
    repeat (8) tick();
    for (int e = 0; e < Engines; e++) begin
      if (done_pulses[e] != 1) begin
        $display("ERROR engine %0d pulsed seq_done %0d times", e, done_pulses[e]);
        errors++;
      end
    end
    worst_line_cost = 0;
    worst_line_pops = 0;
    for (int e = 0; e < Engines; e++) begin
      for (int line = 0; line < 31; line++) begin
        int cost;
        int extra;
        // the build of one line and the fill of the line before share the interval
        extra = build_pops[e][line + 1] > fill_seconds[e][line + 1] ? build_pops[e][line + 1] : fill_seconds[e][line + 1];
        cost = int'(step_time[e][line + 2] - step_time[e][line + 1]) - extra;
        if (cost > worst_line_cost) worst_line_cost = cost;
        if (build_pops[e][line + 1] > worst_line_pops) worst_line_pops = build_pops[e][line + 1];
      end
    end
  endtask

  task automatic compare_memory(input bit row_pass, input string name);
    int mismatches;
    logic [15:0] got;
    logic [15:0] want;
    mismatches = 0;
    for (int y = 0; y < Size; y++) begin
      for (int x = 0; x < Size; x++) begin
        got = memory[y * 32 + x / 4][16 * (x % 4) +: 16];
        want = row_pass ? expected_row[y][x] : expected_column[y][x];
        checks++;
        if (got !== want) begin
          if (mismatches < 8) begin
            $display("ERROR %s pass %0d pixel (%0d,%0d): got %h, expected %h", name, row_pass, x, y, got, want);
          end
          mismatches++;
        end
      end
    end
    errors += mismatches;
  endtask

  task automatic run_window(input string name, input bit stress, input bit search);
    int window_pops;
    int window_edges;
    longint column_cycles;
    compute_expected();
    if (search) check_expected_by_search();
    load_window();
    window_pops = 0;
    window_edges = 0;
    for (int y = 0; y < Size; y++) begin
      window_pops += row_pops[y];
      for (int x = 0; x < Size; x++) window_edges += int'(window[y][x][15]);
    end
    stall_percent = stress ? 30 : 0;
    stop_percent = stress ? 20 : 0;

    run_pass(1'b0, 1'b1);
    column_cycles = pass_cycles;
    compare_memory(1'b0, name);
    $display("RESULT %-10s stress %0d column pass %0d cycles, %0d per line, worst line %0d",
             name, stress, column_cycles, column_cycles / 32, worst_line_cost);
    if (!stress && worst_line_cost > 144) begin
      $display("ERROR %s column line costs %0d cycles", name, worst_line_cost);
      errors++;
    end

    run_pass(1'b1, stress);
    compare_memory(1'b1, name);
    $display("RESULT %-10s stress %0d row pass %0d cycles, edges %0d, pops %0d, worst line %0d + extra (line pops up to %0d)",
             name, stress, pass_cycles, window_edges, window_pops, worst_line_cost, worst_line_pops);
    if (!stress && worst_line_cost > 144) begin
      $display("ERROR %s row line costs %0d cycles beyond its pops or second advances", name, worst_line_cost);
      errors++;
    end
  endtask

  // stack macro access from the BIST port
  task automatic bist_check();
    logic [31:0] pattern [4][4];
    int seen;
    bist_en <= 1'b1;
    repeat (3) tick();
    for (int e = 0; e < Engines; e++) begin
      bist_target = e;
      for (int port = 0; port < 4; port++) begin
        for (int a = 0; a < 4; a++) begin
          pattern[port][a] = next_random();
          bist_valid <= 1'b1;
          bist_sel <= 2'(port);
          bist_addr <= 8'(a * 61 + port);
          bist_wen <= 1'b1;
          bist_din <= pattern[port][a];
          tick();
        end
      end
      // read every word back through the other port of the same macro
      for (int port = 0; port < 4; port++) begin
        for (int a = 0; a < 4; a++) begin
          bist_valid <= 1'b1;
          bist_sel <= 2'(port ^ 1);
          bist_addr <= 8'(a * 61 + port);
          bist_wen <= 1'b0;
          tick();
          // the request was sampled at edge a, the data must be sampled at edge a + 3
          bist_valid <= 1'b0;
          seen = 0;
          repeat (2) begin
            if (bist_dout_valid[e]) seen++;
            tick();
          end
          if (!bist_dout_valid[e] || seen != 0 || bist_dout[e] !== pattern[port][a]) begin
            $display("ERROR BIST engine %0d port %0d word %0d: valid %b early %0d data %h expected %h",
                     e, port ^ 1, a, bist_dout_valid[e], seen, bist_dout[e], pattern[port][a]);
            errors++;
          end
          checks++;
        end
      end
    end
    bist_valid <= 1'b0;
    bist_en <= 1'b0;
    repeat (3) tick();
  endtask

  // test mode keeps every stack macro disabled
  int test_mode_enables = 0;

  for (genvar e = 0; e < Engines; e++) begin : g_test_mode
    always @(posedge clk) begin
      if (test_mode && (|g_engine[e].u_engine.a_enable || |g_engine[e].u_engine.b_enable)) begin
        test_mode_enables++;
      end
    end
  end

  task automatic reset_engines(input int cycles);
    rst_n <= 1'b0;
    repeat (cycles) tick();
    rst_n <= 1'b1;
    repeat (2) tick();
  endtask

  initial begin
    int seed;
    int windows;
    if ($value$plusargs("seed=%d", seed)) random_state = 32'(seed) | 32'd1;
    if (!$value$plusargs("windows=%d", windows)) windows = 4;
    seq_start = 1'b0;
    seq_pass = 1'b0;
    bist_en = 1'b0;
    bist_valid = 1'b0;
    bist_sel = '0;
    bist_addr = '0;
    bist_wen = 1'b0;
    bist_din = '0;
    bist_target = 0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    lockstep_timing = 1'b1;
    stall_percent = 0;
    stop_percent = 0;
    reset_engines(4);
    $display("FifoDepth %0d", FifoDepth);

    fill_window(1'b0);
    run_window("empty", 1'b0, 1'b1);
    fill_window(1'b1);
    run_window("full", 1'b0, 1'b0);
    pop_window();
    run_window("pop", 1'b0, 1'b1);
    ramp_window();
    run_window("ramp", 1'b0, 1'b1);
    staircase_window();
    run_window("staircase", 1'b1, 1'b1);
    for (int i = 0; i < windows; i++) begin
      random_window(i % 2 == 0 ? 3 : 25);
      run_window(i % 2 == 0 ? "sparse" : "dense", 1'(i % 3 != 0), 1'(i < 2));
    end

    // reset in the middle of a pass, then a clean window
    random_window(10);
    load_window();
    stall_percent = 20;
    stop_percent = 10;
    lockstep_timing = 1'b0;
    seq_start <= 1'b1;
    seq_pass <= 1'b1;
    tick();
    seq_start <= 1'b0;
    repeat (1000 + random_below(2000)) tick();
    reset_engines(4);
    random_window(10);
    run_window("reset", 1'b1, 1'b0);

    bist_check();

    test_mode <= 1'b1;
    random_window(10);
    load_window();
    seq_start <= 1'b1;
    seq_pass <= 1'b0;
    tick();
    seq_start <= 1'b0;
    repeat (500) tick();
    if (test_mode_enables != 0) begin
      $display("ERROR stack macros enabled in test mode in %0d cycles", test_mode_enables);
      errors++;
    end
    test_mode <= 1'b0;
    reset_engines(4);

    if (window_short != 0) begin
      $display("ERROR pop test found fewer than two stack entries in flops %0d times", window_short);
      errors++;
    end
    $display("fill sweep: %0d cycles waiting for stack data, %0d second advances", fill_waits, fill_double);
    if (fill_waits != 0) errors++;
    if (port_clashes != 0) begin
      $display("ERROR both ports of a stack macro on one address in %0d cycles", port_clashes);
      errors++;
    end
    errors += protocol_errors;
    if (errors == 0) begin
      $display("PASS %0d pixel and BIST checks", checks);
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
