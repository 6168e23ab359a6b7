module kampar_engine_fill (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pass,

  input  logic        fill_begin,
  input  logic [7:0]  fill_entries,
  input  logic [4:0]  fill_line,
  output logic        fill_idle,

  output logic        read_valid,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data,

  input  logic        space,
  output logic        reserve,

  output logic        pixel_valid,
  output logic [6:0]  pixel_position,
  output logic [4:0]  pixel_line,
  output logic [15:0] pixel_value
);

  // Emission starts a fixed five cycles after the line is taken, when the first three
  // entries have arrived. A wait that depended on the entry count would break the
  // lockstep of the four engines in the column pass.
  localparam int BufferDepth = 6;
  localparam int StartCycles = 5;

  typedef enum logic [1:0] {
    FillIdle,
    FillStart,
    FillEmit
  } fill_state_t;

  function automatic logic [2:0] wrap_next(input logic [2:0] pointer);
    return pointer == 3'(BufferDepth - 1) ? 3'd0 : pointer + 3'd1;
  endfunction

  fill_state_t state;
  logic [2:0]  start_count;
  logic [7:0]  entries;
  logic [7:0]  ahead;
  logic [7:0]  next_read;
  logic [6:0]  position;
  logic [4:0]  line;
  logic [2:0]  head;
  logic [2:0]  tail;
  logic [2:0]  stored;
  logic        arriving;
  logic [31:0] buffer [BufferDepth];

  // current entry and the two after it
  logic [2:0]  head_1;
  logic [2:0]  head_2;
  logic [31:0] current;
  logic [31:0] following;
  logic [31:0] beyond;

  assign head_1 = wrap_next(head);
  assign head_2 = wrap_next(head_1);
  assign current = buffer[head];
  assign following = buffer[head_1];
  assign beyond = buffer[head_2];

  // advance decision
  logic        has_following;
  logic        has_beyond;
  logic        passes_following;
  logic        passes_beyond;
  logic        double_step;
  logic        data_ready;
  logic        completes_word;
  logic        emitting;
  logic        emit;
  logic        advance;
  logic [31:0] chosen;

  assign has_following = ahead != 8'd0;
  assign has_beyond = ahead > 8'd1;
  assign passes_following = has_following && $signed(following[28:20]) < $signed({2'b00, position});
  assign passes_beyond = has_beyond && $signed(beyond[28:20]) < $signed({2'b00, position});
  assign double_step = passes_following && passes_beyond;
  assign data_ready = (entries == 8'd0 || stored != 3'd0)
                   && (!has_following || stored > 3'd1)
                   && (!(passes_following && has_beyond) || stored > 3'd2);
  assign completes_word = !pass || position[1:0] == 2'd3;
  assign emitting = state == FillEmit;
  assign emit = emitting && data_ready && !double_step && (space || !completes_word);
  assign advance = emitting && data_ready && passes_following && (double_step || space || !completes_word);
  assign reserve = emit && completes_word;
  assign chosen = passes_following ? following : current;
  assign fill_idle = state == FillIdle;

  // stack reads, kept ahead of the sweep
  logic [3:0] occupancy;
  logic       fetch;

  assign occupancy = {1'b0, stored} + {3'd0, arriving} + {3'd0, read_valid} - {3'd0, advance};
  assign fetch = state != FillIdle && next_read < entries && occupancy < 4'(BufferDepth);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= FillIdle;
      start_count <= '0;
      entries <= '0;
      ahead <= '0;
      next_read <= '0;
      position <= '0;
      line <= '0;
      head <= '0;
      tail <= '0;
      stored <= '0;
      arriving <= 1'b0;
      read_valid <= 1'b0;
      read_address <= '0;
    end else if (fill_begin) begin
      state <= FillStart;
      start_count <= '0;
      entries <= fill_entries;
      ahead <= fill_entries == 8'd0 ? 8'd0 : fill_entries - 8'd1;
      next_read <= '0;
      position <= '0;
      line <= fill_line;
      head <= '0;
      tail <= '0;
      stored <= '0;
      arriving <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_valid <= fetch;
      if (fetch) begin
        read_address <= next_read;
        next_read <= next_read + 8'd1;
      end
      arriving <= read_valid;
      if (arriving) begin
        tail <= wrap_next(tail);
      end
      if (advance) begin
        head <= head_1;
        ahead <= ahead - 8'd1;
      end
      stored <= stored + {2'b00, arriving} - {2'b00, advance};

      unique case (state)
        FillStart: begin
          start_count <= start_count + 3'd1;
          if (start_count == 3'(StartCycles - 1)) begin
            state <= FillEmit;
          end
        end
        FillEmit: begin
          if (emit) begin
            position <= position + 7'd1;
            if (position == 7'd127) begin
              state <= FillIdle;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  for (genvar i = 0; i < BufferDepth; i++) begin : g_buffer
    logic buffer_clock;
    logic [31:0] content;

    kampar_clock_gate u_gate (
      .clk(clk),
      .enable(arriving && tail == 3'(i)),
      .test_enable(scan_en),
      .gated_clk(buffer_clock)
    );

    always_ff @(posedge buffer_clock or negedge rst_n) begin
      if (!rst_n) begin
        content <= '0;
      end else begin
        content <= read_data;
      end
    end

    assign buffer[i] = content;
  end

  // selected entry
  logic       select_valid;
  logic [6:0] select_position;
  logic [4:0] select_line;
  logic       select_empty;
  logic [6:0] select_vertex;
  logic [6:0] select_dy;
  logic [5:0] select_orient;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_position <= '0;
      select_line <= '0;
      select_empty <= 1'b0;
      select_vertex <= '0;
      select_dy <= '0;
      select_orient <= '0;
    end else begin
      select_valid <= emit;
      if (emit) begin
        select_position <= position;
        select_line <= line;
        select_empty <= entries == 8'd0;
        select_vertex <= chosen[6:0];
        select_dy <= chosen[13:7];
        select_orient <= chosen[19:14];
      end
    end
  end

  // output pixel
  logic [7:0]  offset;
  logic [6:0]  distance;
  logic [14:0] squared;
  logic [9:0]  clamped;
  logic [15:0] column_value;
  logic [15:0] row_value;

  assign offset = {1'b0, select_position} - {1'b0, select_vertex};
  assign distance = offset[7] ? 7'(-offset) : offset[6:0];
  assign squared = 15'(distance * distance) + 15'(select_dy * select_dy);
  assign clamped = squared > 15'd1023 ? 10'h3FF : squared[9:0];
  assign column_value = select_empty ? 16'h0000 : {1'b1, distance, 2'b00, select_orient};
  assign row_value = select_empty ? {10'h3FF, 6'd0} : {clamped, select_orient};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      pixel_position <= '0;
      pixel_line <= '0;
      pixel_value <= '0;
    end else begin
      pixel_valid <= select_valid;
      if (select_valid) begin
        pixel_position <= select_position;
        pixel_line <= select_line;
        pixel_value <= pass ? row_value : column_value;
      end
    end
  end

endmodule
