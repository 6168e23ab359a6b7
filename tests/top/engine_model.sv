module kampar_engine
  import kampar_pkg::*;
  import top_test_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [1:0]           engine_id,
  input  logic                 seq_start,
  input  logic                 seq_pass,
  output logic                 seq_done,
  output logic                 rd_req_valid,
  input  logic                 rd_req_ready,
  output logic [AddrBits-1:0]  rd_req_addr,
  input  logic                 rd_data_valid,
  input  logic [WordBits-1:0]  rd_data,
  output logic                 wr_valid,
  input  logic                 wr_ready,
  output logic [AddrBits-1:0]  wr_addr,
  output logic [3:0]           wr_lanes,
  output logic [WordBits-1:0]  wr_data,
  input  logic                 bist_en,
  input  logic                 bist_valid,
  input  logic [1:0]           bist_sel,
  input  logic [7:0]           bist_addr,
  input  logic                 bist_wen,
  input  logic [31:0]          bist_din,
  output logic                 bist_dout_valid,
  output logic [31:0]          bist_dout,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out
);

  typedef struct packed {
    logic [11:0] addr;
    logic [3:0]  lanes;
    logic [63:0] data;
  } write_t;

  int engine;
  bit running;
  bit row;
  int cycle;
  int reads_total;
  int line_words;
  int read_index;
  int consumed;
  int outstanding;
  int writes_launched;
  int quiet;
  int done_wait;
  int launch_time [$];
  logic [63:0] fifo [$];
  write_t line_writes [$];
  write_t write_list [$];
  bit read_ready_copy;
  bit write_ready_copy;

  logic [31:0] stack [2][256];
  bit bist_stage_valid;
  bit [1:0] bist_stage_sel;
  bit [7:0] bist_stage_addr;
  bit bist_stage_wen;
  bit [31:0] bist_stage_din;
  bit bist_read_valid;
  logic [31:0] bist_read_data;

  assign engine = int'(engine_id);
  assign scan_out = 4'd0;

  function automatic logic [11:0] word_address(int index);
    int group;
    int y;
    int w;
    if (!row) begin
      group = index / 128;
      y = index % 128;
      return {7'(y), 5'(group)};
    end
    y = engine + 4 * (index / 32);
    w = index % 32;
    return {7'(y), 5'(w)};
  endfunction

  function automatic bit chance(int percent);
    if (engine_mode != ModeRandom) begin
      return 1'b1;
    end
    return ($urandom_range(99) < percent);
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running = 0;
      cycle = 0;
      read_index = 0;
      consumed = 0;
      outstanding = 0;
      writes_launched = 0;
      quiet = 0;
      done_wait = 0;
      launch_time.delete();
      fifo.delete();
      line_writes.delete();
      write_list.delete();
      read_ready_copy = 0;
      write_ready_copy = 0;
      bist_stage_valid = 0;
      bist_read_valid = 0;
      seq_done <= 1'b0;
      rd_req_valid <= 1'b0;
      rd_req_addr <= '0;
      wr_valid <= 1'b0;
      wr_addr <= '0;
      wr_lanes <= '0;
      wr_data <= '0;
      bist_dout_valid <= 1'b0;
      bist_dout <= '0;
    end else begin
      bit may_read;
      bit may_write;
      bit want_read;
      bit launched;
      cycle++;

      // the copies taken at the previous edge decide this edge's launches
      may_read = read_ready_copy;
      may_write = write_ready_copy;
      read_ready_copy = rd_req_ready;
      write_ready_copy = wr_ready;

      seq_done <= 1'b0;

      // pass start
      if (seq_start) begin
        if (running || bist_en) begin
          model_error($sformatf("engine %0d: seq_start while busy", engine));
        end
        running = 1;
        row = seq_pass;
        reads_total = seq_pass ? 1024 : 4096;
        line_words = seq_pass ? 32 : 128;
        read_index = 0;
        consumed = 0;
        outstanding = 0;
        writes_launched = 0;
        quiet = 4;
        done_wait = engine_mode == ModeRandom ? $urandom_range(2) : 0;
      end

      // read data, in request order
      if (rd_data_valid) begin
        if (launch_time.size() == 0) begin
          model_error($sformatf("engine %0d: read data without a request", engine));
        end else begin
          int latency;
          latency = cycle - launch_time.pop_front();
          if (latency < latency_min[row][engine]) latency_min[row][engine] = latency;
          if (latency > latency_max[row][engine]) latency_max[row][engine] = latency;
          latency_count[row][engine]++;
          fifo.push_back(rd_data);
        end
      end

      // consume one word and build the write-back of a finished line
      if (running && fifo.size() != 0 && chance(consume_percent)) begin
        logic [63:0] word;
        logic [11:0] address;
        write_t entry;
        int y;
        int w;
        word = fifo.pop_front();
        address = word_address(consumed);
        y = int'(address[11:5]);
        w = int'(address[4:0]);
        // the column pass defines only the engine's own lane
        for (int lane = 0; lane < 4; lane++) begin
          logic [15:0] expected;
          expected = row ? column_pixel(4 * w + lane, y) : load_pixel(4 * w + lane, y);
          if ((row || lane == engine) && word[16*lane +: 16] !== expected) begin
            model_error($sformatf("engine %0d pass %0d: word y %0d w %0d lane %0d read %h expected %h", engine, row, y, w, lane, word[16*lane +: 16], expected));
          end
        end
        entry.addr = address;
        entry.data = '0;
        if (row) begin
          entry.lanes = 4'hF;
          for (int lane = 0; lane < 4; lane++) begin
            entry.data[16*lane +: 16] = row_result(word[16*lane +: 16], 4 * w + lane, y);
          end
        end else begin
          entry.lanes = 4'(1 << engine);
          entry.data[16*engine +: 16] = column_result(word[16*engine +: 16], 4 * w + engine, y);
        end
        line_writes.push_back(entry);
        consumed++;
        outstanding--;
        if (consumed % line_words == 0) begin
          while (line_writes.size() != 0) begin
            write_list.push_back(line_writes.pop_front());
          end
        end
      end

      // read launch
      want_read = running && read_index < reads_total && outstanding < FifoDepth;
      if (engine_mode == ModeLockstep && read_index % line_words == 0) begin
        want_read = want_read && consumed == read_index && write_list.size() == 0 && quiet >= 4;
      end
      launched = 0;
      if (want_read && !may_read) begin
        stop_blocked[row][engine]++;
      end
      if (want_read && may_read && chance(launch_percent)) begin
        launched = 1;
        rd_req_addr <= word_address(read_index);
        launch_time.push_back(cycle);
        read_index++;
        outstanding++;
      end
      rd_req_valid <= launched;

      // write launch
      quiet++;
      if (running && write_list.size() != 0 && may_write && chance(write_percent)) begin
        write_t entry;
        entry = write_list.pop_front();
        wr_valid <= 1'b1;
        wr_addr <= entry.addr;
        wr_lanes <= entry.lanes;
        wr_data <= entry.data;
        writes_launched++;
        quiet = 0;
      end else begin
        wr_valid <= 1'b0;
      end

      // pass end after the last write-back launch
      if (running && writes_launched == reads_total) begin
        if (done_wait == 0) begin
          seq_done <= 1'b1;
          running = 0;
        end else begin
          done_wait--;
        end
      end

      // stack bist: sampled at a, applied at a + 1, returned for the top at a + 3
      bist_dout_valid <= bist_read_valid;
      if (bist_read_valid) begin
        bist_dout <= bist_read_data;
      end
      bist_read_valid = 0;
      if (bist_stage_valid) begin
        if (bist_stage_wen) begin
          stack[bist_stage_sel[1]][bist_stage_addr] = bist_stage_din;
        end else begin
          bist_read_valid = 1;
          bist_read_data = stack[bist_stage_sel[1]][bist_stage_addr];
        end
      end
      bist_stage_valid = bist_valid;
      bist_stage_sel = bist_sel;
      bist_stage_addr = bist_addr;
      bist_stage_wen = bist_wen;
      bist_stage_din = bist_din;
      if (bist_valid && (!bist_en || running)) begin
        model_error($sformatf("engine %0d: bist access without ownership", engine));
      end
    end
  end

endmodule
