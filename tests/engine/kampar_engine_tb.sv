module kampar_engine_tb;

  import kampar_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int Size = 128;
  localparam int Lines = 32;

  logic                        clk;
  logic                        rst_n;
  logic [1:0]                  engine_id;
  logic                        seq_start;
  logic                        seq_pass;
  logic                        seq_done;
  logic                        rd_req_valid;
  logic                        rd_req_ready;
  logic [AddrBits-1:0]         rd_req_addr;
  logic                        rd_data_valid;
  logic [WordBits-1:0]         rd_data;
  logic                        wr_valid;
  logic                        wr_ready;
  logic [AddrBits-1:0]         wr_addr;
  logic [LanesPerWord-1:0]     wr_lanes;
  logic [WordBits-1:0]         wr_data;
  logic                        bist_en;
  logic                        bist_valid;
  logic [1:0]                  bist_sel;
  logic [StackAddrBits-1:0]    bist_addr;
  logic                        bist_wen;
  logic [StackBits-1:0]        bist_din;
  logic                        bist_dout_valid;
  logic [StackBits-1:0]        bist_dout;
  logic                        test_mode;
  logic                        scan_en;
  logic [EngineScanChains-1:0] scan_in;
  logic [EngineScanChains-1:0] scan_out;

  kampar_engine dut (.*);

  // clock, inputs change a quarter period after the rising edge

  real period_ns;
  int unsigned edge_count;

  initial begin
    period_ns = 8.47;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    edge_count = 0;
    forever begin
      #(period_ns / 2.0 * 1ns);
      clk = 1'b1;
      edge_count = edge_count + 1;
      #(period_ns / 2.0 * 1ns);
      clk = 1'b0;
    end
  end

  task automatic tick();
    @(posedge clk);
    #(period_ns / 4.0 * 1ns);
  endtask

  // errors

  string step;
  int errors;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30)
      $display("ERROR [%s] edge %0d: %s", step, edge_count, message);
  endtask

  task automatic finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // random numbers, repeatable from +seed

  logic [31:0] random_state;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  // window and reference

  logic [15:0] window [Size][Size];
  logic [15:0] expected_column [Size][Size];
  logic [15:0] expected_row [Size][Size];
  logic [WordBits-1:0] memory [4096];

  int line_edge [Size];
  int line_dy [Size];
  int line_orient [Size];
  logic [15:0] line_result [Size];

  function automatic int floor_divide(input int numerator, input int denominator);
    int quotient;
    quotient = numerator / denominator;
    if (numerator % denominator != 0 && numerator < 0)
      quotient = quotient - 1;
    return quotient;
  endfunction

  // lower envelope along one line, with the cross-multiplied pop test
  function automatic void envelope(input bit row_pass);
    int stack_vertex [Size];
    int stack_dy [Size];
    int stack_orient [Size];
    int stack_boundary [Size];
    int stack_height [Size];
    int count;
    int height;
    int boundary;
    int k;
    int distance;
    int squared;
    count = 0;
    for (int q = 0; q < Size; q++) begin
      if (line_edge[q] == 0)
        continue;
      height = q * q + line_dy[q] * line_dy[q];
      while (count >= 2) begin
        if ((height - stack_height[count - 1]) * (stack_vertex[count - 1] - stack_vertex[count - 2])
            <= (stack_height[count - 1] - stack_height[count - 2]) * (q - stack_vertex[count - 1]))
          count--;
        else
          break;
      end
      if (count == 0) begin
        boundary = -1;
      end else begin
        boundary = floor_divide(height - stack_height[count - 1], 2 * (q - stack_vertex[count - 1]));
        if (boundary < -1)
          boundary = -1;
        if (boundary > 128)
          boundary = 128;
      end
      stack_vertex[count] = q;
      stack_dy[count] = line_dy[q];
      stack_orient[count] = line_orient[q];
      stack_boundary[count] = boundary;
      stack_height[count] = height;
      count++;
    end
    k = 0;
    for (int q = 0; q < Size; q++) begin
      while (k + 1 < count && stack_boundary[k + 1] < q)
        k++;
      if (count == 0) begin
        line_result[q] = row_pass ? {10'd1023, 6'd0} : 16'd0;
      end else begin
        distance = q > stack_vertex[k] ? q - stack_vertex[k] : stack_vertex[k] - q;
        if (row_pass) begin
          squared = distance * distance + stack_dy[k] * stack_dy[k];
          if (squared > 1023)
            squared = 1023;
          line_result[q] = {squared[9:0], stack_orient[k][5:0]};
        end else begin
          line_result[q] = {1'b1, distance[6:0], 2'b00, stack_orient[k][5:0]};
        end
      end
    end
  endfunction

  task automatic compute_expected();
    for (int x = 0; x < Size; x++) begin
      for (int y = 0; y < Size; y++) begin
        line_edge[y] = int'(window[y][x][15]);
        line_dy[y] = 0;
        line_orient[y] = int'(window[y][x][5:0]);
      end
      envelope(1'b0);
      for (int y = 0; y < Size; y++)
        expected_column[y][x] = line_result[y];
    end
    for (int y = 0; y < Size; y++) begin
      for (int x = 0; x < Size; x++) begin
        line_edge[x] = int'(expected_column[y][x][15]);
        line_dy[x] = int'(expected_column[y][x][14:8]);
        line_orient[x] = int'(expected_column[y][x][5:0]);
      end
      envelope(1'b1);
      for (int x = 0; x < Size; x++)
        expected_row[y][x] = line_result[x];
    end
  endtask

  // window patterns

  function automatic logic [15:0] pixel(input bit present);
    logic [15:0] value;
    value = 16'(random_word());
    value[15] = present;
    return value;
  endfunction

  task automatic clear_window();
    for (int y = 0; y < Size; y++)
      for (int x = 0; x < Size; x++)
        window[y][x] = pixel(1'b0);
  endtask

  task automatic random_window(input int permille);
    for (int y = 0; y < Size; y++)
      for (int x = 0; x < Size; x++)
        window[y][x] = pixel(random_below(1000) < permille);
  endtask

  // rows 16 + 21 k see dy = 10 at columns 7 m to 7 m + 5 and dy = 0 at column 7 m + 6
  task automatic pop_window();
    clear_window();
    for (int y = 0; y < Size; y++)
      for (int x = 0; x < Size; x++) begin
        if (x % 7 == 6 && y % 21 == 16)
          window[y][x] = pixel(1'b1);
        if (x % 7 != 6 && y % 21 == 6)
          window[y][x] = pixel(1'b1);
      end
  endtask

  // dy falls towards the last column of each run, so rows pop whole runs
  task automatic ramp_window();
    clear_window();
    for (int x = 0; x < Size; x++)
      window[(x < 64) ? x : 127 - (x - 64)][x] = pixel(1'b1);
  endtask

  // Runs of six columns whose edges rise by a fixed step, so that dy falls
  // linearly along each run. The boundaries then lie below the run's first
  // column and the fill sweep advances more than once for one pixel.
  task automatic falling_window();
    int start;
    int top;
    int rise;
    clear_window();
    start = 0;
    while (start < Size - 6) begin
      top = 40 + random_below(80);
      rise = 1 + random_below(top / 6);
      for (int offset = 0; offset < 6; offset++)
        window[top - rise * offset][start + offset] = pixel(1'b1);
      start += 6 + random_below(10);
    end
  endtask

  task automatic load_memory();
    for (int y = 0; y < Size; y++)
      for (int w = 0; w < Size / 4; w++)
        for (int lane = 0; lane < 4; lane++)
          memory[y * 32 + w][16 * lane +: 16] = window[y][4 * w + lane];
  endtask

  // the other three engines' column results, which the row pass reads
  task automatic merge_other_columns();
    for (int y = 0; y < Size; y++)
      for (int x = 0; x < Size; x++)
        if (x % 4 != int'(engine_id))
          memory[y * 32 + x / 4][16 * (x % 4) +: 16] = expected_column[y][x];
  endtask

  // top side of the ports

  int stress;
  int stop_permille;
  int burst_permille;
  int jitter_permille;
  int burst_left [2];
  bit ready_now [2];
  bit ready_sampled [2][2];

  typedef struct {
    logic [AddrBits-1:0] addr;
    int unsigned due;
  } request_t;

  request_t read_queue [$];
  int unsigned last_due;

  bit pass_running;
  bit row_pass;
  int read_count;
  int write_count;
  int done_count;
  int writes_after_done;
  bit outputs_known;
  logic [AddrBits-1:0] held_rd_addr;
  logic [AddrBits-1:0] held_wr_addr;
  logic [LanesPerWord-1:0] held_wr_lanes;
  logic [WordBits-1:0] held_wr_data;

  function automatic logic [AddrBits-1:0] read_address(input int index);
    int line;
    int word;
    if (row_pass) begin
      line = index / 32;
      word = index % 32;
      return {7'(4 * line + int'(engine_id)), 5'(word)};
    end
    return {7'(index % 128), 5'(index / 128)};
  endfunction

  function automatic bit next_ready(input int port);
    if (burst_left[port] > 0) begin
      burst_left[port]--;
      return 1'b0;
    end
    if (burst_permille > 0 && random_below(1000) < burst_permille) begin
      burst_left[port] = 8 + random_below(40);
      return 1'b0;
    end
    return stop_permille == 0 || random_below(1000) >= stop_permille;
  endfunction

  // launches of the rising edge, sampled at the falling edge
  always @(negedge clk) begin
    bit launched_read;
    bit launched_write;
    logic [AddrBits-1:0] expected_address;
    logic [WordBits-1:0] lane_mask;

    if (!rst_n) begin
      outputs_known = 1'b0;
      if (edge_count > 2 && (rd_req_valid || wr_valid || seq_done || bist_dout_valid))
        fail("an output is high while rst_n is low");
    end else begin
      launched_read = rd_req_valid;
      launched_write = wr_valid;

      // a launch at edge t needs ready high at edge t - 1
      if (launched_read && !ready_sampled[0][1])
        fail("read launched against a stop");
      if (launched_write && !ready_sampled[1][1])
        fail("write launched against a stop");

      // port registers hold between transfers
      if (outputs_known) begin
        if (!launched_read && rd_req_addr !== held_rd_addr)
          fail("rd_req_addr changed without a request");
        if (!launched_write && (wr_addr !== held_wr_addr || wr_lanes !== held_wr_lanes || wr_data !== held_wr_data))
          fail("write port changed without a write");
      end
      outputs_known = 1'b1;
      held_rd_addr = rd_req_addr;
      held_wr_addr = wr_addr;
      held_wr_lanes = wr_lanes;
      held_wr_data = wr_data;

      if (launched_read) begin
        request_t request;
        if (!pass_running) begin
          fail("read outside a pass");
        end else begin
          expected_address = read_address(read_count);
          if (rd_req_addr !== expected_address)
            fail($sformatf("read %0d at %03h, expected %03h", read_count, rd_req_addr, expected_address));
        end
        read_count++;
        request.addr = rd_req_addr;
        request.due = edge_count + 3;
        if (jitter_permille > 0 && random_below(1000) < jitter_permille)
          request.due += 1 + random_below(4);
        if (request.due <= last_due)
          request.due = last_due + 1;
        last_due = request.due;
        read_queue.push_back(request);
      end

      if (launched_write) begin
        if (!pass_running) begin
          fail("write outside a pass");
        end else begin
          expected_address = read_address(write_count);
          if (wr_addr !== expected_address)
            fail($sformatf("write %0d at %03h, expected %03h", write_count, wr_addr, expected_address));
          if (wr_lanes !== (row_pass ? 4'hF : 4'(1 << engine_id)))
            fail($sformatf("write lanes %04b in pass %0d", wr_lanes, row_pass));
        end
        if (done_count != 0)
          writes_after_done++;
        lane_mask = '0;
        for (int lane = 0; lane < 4; lane++)
          if (wr_lanes[lane]) begin
            memory[wr_addr][16 * lane +: 16] = wr_data[16 * lane +: 16];
            lane_mask[16 * lane +: 16] = 16'hFFFF;
          end
        if ((wr_data & ~lane_mask) != '0)
          fail($sformatf("write data %016h outside lanes %04b", wr_data, wr_lanes));
        write_count++;
      end

      if (seq_done)
        done_count++;
    end
  end

  // inputs for the next edge
  initial begin
    rd_data_valid = 1'b0;
    rd_data = '0;
    rd_req_ready = 1'b1;
    wr_ready = 1'b1;
    ready_sampled = '{'{1'b1, 1'b1}, '{1'b1, 1'b1}};
    forever begin
      tick();
      ready_sampled[0][1] = ready_sampled[0][0];
      ready_sampled[1][1] = ready_sampled[1][0];
      ready_sampled[0][0] = rd_req_ready;
      ready_sampled[1][0] = wr_ready;
      if (!rst_n) begin
        read_queue.delete();
        last_due = 0;
        rd_data_valid = 1'b0;
        rd_req_ready = 1'b1;
        wr_ready = 1'b1;
        burst_left = '{0, 0};
      end else begin
        rd_req_ready = next_ready(0);
        wr_ready = next_ready(1);
        if (read_queue.size() != 0 && read_queue[0].due == edge_count) begin
          rd_data_valid = 1'b1;
          rd_data = memory[read_queue[0].addr];
          void'(read_queue.pop_front());
        end else begin
          rd_data_valid = 1'b0;
          rd_data = {random_word(), random_word()};
        end
      end
    end
  end

  // passes

  task automatic run_pass(input bit pass);
    int waited;
    row_pass = pass;
    read_count = 0;
    write_count = 0;
    done_count = 0;
    writes_after_done = 0;
    seq_start = 1'b1;
    seq_pass = pass;
    pass_running = 1'b1;
    tick();
    seq_start = 1'b0;
    seq_pass = random_word()[0];
    waited = 0;
    while (done_count == 0 && waited < 40000) begin
      tick();
      waited++;
    end
    repeat (16) tick();
    pass_running = 1'b0;
    if (done_count != 1)
      fail($sformatf("seq_done pulsed %0d times in pass %0d", done_count, pass));
    if (read_count != (pass ? 1024 : 4096))
      fail($sformatf("%0d reads in pass %0d", read_count, pass));
    if (write_count != (pass ? 1024 : 4096))
      fail($sformatf("%0d writes in pass %0d", write_count, pass));
    if (writes_after_done != 0)
      fail($sformatf("%0d writes after seq_done", writes_after_done));
  endtask

  task automatic compare(input bit pass, input string name);
    int mismatches;
    logic [15:0] got;
    logic [15:0] want;
    mismatches = 0;
    for (int y = 0; y < Size; y++)
      for (int x = 0; x < Size; x++) begin
        got = memory[y * 32 + x / 4][16 * (x % 4) +: 16];
        if (!pass)
          want = x % 4 == int'(engine_id) ? expected_column[y][x] : window[y][x];
        else
          want = y % 4 == int'(engine_id) ? expected_row[y][x] : expected_column[y][x];
        if (got !== want) begin
          if (mismatches < 4)
            fail($sformatf("%s pass %0d pixel (%0d, %0d): %04h, expected %04h", name, pass, x, y, got, want));
          mismatches++;
        end
      end
    if (mismatches != 0)
      fail($sformatf("%s pass %0d: %0d pixels wrong", name, pass, mismatches));
  endtask

  task automatic run_window(input string name);
    step = name;
    compute_expected();
    load_memory();
    run_pass(1'b0);
    compare(1'b0, name);
    merge_other_columns();
    run_pass(1'b1);
    compare(1'b1, name);
    $display("window %s done at edge %0d", name, edge_count);
  endtask

  // BIST inputs toggle while bist_en is low and must change nothing
  bit bist_noise;

  initial begin
    bist_noise = 1'b0;
    forever begin
      tick();
      if (bist_noise) begin
        bist_valid = random_word()[0];
        bist_sel = 2'(random_word());
        bist_addr = 8'(random_word());
        bist_wen = random_word()[0];
        bist_din = random_word();
      end
    end
  end

  // stack macros through the BIST inputs, read back through the other port
  task automatic bist_check();
    logic [31:0] pattern [4][6];
    logic [7:0] address [4][6];
    logic [31:0] held;
    step = "bist";
    bist_noise = 1'b0;
    bist_valid = 1'b0;
    bist_en = 1'b1;
    repeat (3) tick();
    for (int port = 0; port < 4; port++)
      for (int index = 0; index < 6; index++) begin
        pattern[port][index] = random_word();
        address[port][index] = 8'(index * 43 + port * 11 + random_below(8));
        bist_valid = 1'b1;
        bist_sel = 2'(port);
        bist_addr = address[port][index];
        bist_wen = 1'b1;
        bist_din = pattern[port][index];
        tick();
      end
    bist_valid = 1'b0;
    tick();
    for (int port = 0; port < 4; port++)
      for (int index = 0; index < 6; index++) begin
        bist_valid = 1'b1;
        bist_sel = 2'(port ^ 1);
        bist_addr = address[port][index];
        bist_wen = 1'b0;
        bist_din = random_word();
        tick();
        bist_valid = 1'b0;
        bist_wen = random_word()[0];
        // request at edge a, data sampled at edge a + 3
        @(negedge clk);
        if (bist_dout_valid)
          fail("bist_dout_valid one edge after a read");
        @(negedge clk);
        if (bist_dout_valid)
          fail("bist_dout_valid two edges after a read");
        @(negedge clk);
        if (!bist_dout_valid || bist_dout !== pattern[port][index])
          fail($sformatf("port %0d word %0d: valid %b data %08h, expected %08h",
                         port ^ 1, index, bist_dout_valid, bist_dout, pattern[port][index]));
        held = bist_dout;
        repeat (3) begin
          @(negedge clk);
          if (bist_dout_valid || bist_dout !== held)
            fail("bist_dout changed or valid without a read");
        end
        #(period_ns / 4.0 * 1ns);
      end
    bist_en = 1'b0;
    repeat (3) tick();
  endtask

  // reset in the middle of a row pass, then a clean window
  task automatic reset_in_pass();
    int wait_cycles;
    step = "reset";
    random_window(60);
    compute_expected();
    load_memory();
    run_pass(1'b0);
    merge_other_columns();
    seq_start = 1'b1;
    seq_pass = 1'b1;
    row_pass = 1'b1;
    read_count = 0;
    write_count = 0;
    pass_running = 1'b1;
    tick();
    seq_start = 1'b0;
    wait_cycles = 500 + random_below(3000);
    repeat (wait_cycles) tick();
    rst_n = 1'b0;
    repeat (3) tick();
    pass_running = 1'b0;
    rst_n = 1'b1;
    repeat (2) tick();
  endtask

  task automatic watchdog();
    #(2_000_000.0 * period_ns * 1ns);
    fail("watchdog");
    finish_bench();
  endtask

  initial begin
    int seed;
    int engine;
    seed = 1;
    engine = 0;
    stress = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("engine=%d", engine));
    void'($value$plusargs("stress=%d", stress));
    random_state = 32'(seed) * 32'h9E37_79B9 | 32'd1;
    errors = 0;
    step = "start";

    rst_n = 1'b0;
    engine_id = 2'(engine);
    seq_start = 1'b0;
    seq_pass = 1'b0;
    bist_en = 1'b0;
    bist_valid = 1'b0;
    bist_sel = '0;
    bist_addr = '0;
    bist_wen = 1'b0;
    bist_din = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    pass_running = 1'b0;
    row_pass = 1'b0;
    stop_permille = 0;
    burst_permille = 0;
    jitter_permille = 0;
    #0;
    fork
      watchdog();
    join_none
    $display("engine %0d seed %0d stress %0d period %0.3f ns", engine, seed, stress, period_ns);

    repeat (4) tick();
    rst_n = 1'b1;
    repeat (2) tick();

    // stops of single cycles, bursts of stops and late read data
    if (stress > 0) begin
      stop_permille = 150;
      jitter_permille = 200;
      bist_noise = 1'b1;
    end
    if (stress > 1)
      burst_permille = 8;

    case (seed % 4)
      0: begin
        clear_window();
        run_window("empty");
        for (int y = 0; y < Size; y++)
          for (int x = 0; x < Size; x++)
            window[y][x] = pixel(1'b1);
        run_window("full");
        pop_window();
        run_window("pop");
      end
      1: begin
        ramp_window();
        run_window("ramp");
        random_window(30);
        run_window("sparse");
        falling_window();
        run_window("falling");
      end
      2: begin
        falling_window();
        run_window("falling");
        random_window(250);
        run_window("dense");
        random_window(4);
        run_window("isolated");
      end
      default: begin
        pop_window();
        run_window("pop");
        random_window(120);
        run_window("random");
      end
    endcase

    if (stress > 0) begin
      reset_in_pass();
      random_window(80);
      run_window("after reset");
    end
    bist_check();
    finish_bench();
  end

endmodule
