module kampar_engine_build (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        line_begin,
  output logic        line_done,
  output logic [7:0]  line_entries,

  input  logic        pixel_valid,
  input  logic        pixel_edge,
  input  logic        pixel_last,
  input  logic [6:0]  pixel_position,
  input  logic [6:0]  pixel_dy,
  input  logic [5:0]  pixel_orient,
  input  logic [14:0] pixel_height,
  input  logic [6:0]  next_position,
  output logic        pixel_take,

  output logic        spill_valid,
  output logic [7:0]  spill_address,
  output logic [31:0] spill_data,
  output logic        refill_valid,
  output logic [7:0]  refill_address,
  input  logic [31:0] refill_data
);

  typedef enum logic [2:0] {
    BuildIdle,
    BuildRun,
    BuildDrain,
    BuildFlush,
    BuildDone
  } build_state_t;

  function automatic logic [31:0] stack_word(
    input logic [6:0] vertex,
    input logic [6:0] dy,
    input logic [5:0] orient,
    input logic [8:0] boundary
  );
    return {3'b000, boundary, orient, dy, vertex};
  endfunction

  function automatic logic [3:0] lowest_of(input logic [2:0] count);
    return 4'b0001 << (count - 3'd1);
  endfunction

  build_state_t state;
  logic [1:0]   phase;
  logic         running;

  // stack top in flops, slot 0 on top
  logic [6:0]  slot_vertex [4];
  logic [6:0]  slot_dy [4];
  logic [5:0]  slot_orient [4];
  logic [8:0]  slot_boundary [4];
  logic [14:0] slot_height [4];
  logic [2:0]  slots;

  // slot k against slot k + 1: height and vertex differences, and height of slot k
  // times the vertex difference, which keeps a subtraction out of the pop test
  logic [15:0] pair_height [3];
  logic [6:0]  pair_span [3];
  logic [21:0] pair_product [3];

  logic [7:0] entries;
  logic       occupied;
  logic       several;

  // entry just below the slots
  logic        spare_valid;
  logic [31:0] spare;
  logic        refill_arriving;

  assign running = state == BuildRun;
  assign occupied = entries != 8'd0;

  // spare entry and its pair with the lowest slot
  logic [6:0]  spare_vertex;
  logic [6:0]  spare_dy;
  logic [5:0]  spare_orient;
  logic [8:0]  spare_boundary;
  logic [14:0] spare_height;
  logic [3:0]  lowest_select;
  logic [6:0]  lowest_vertex;
  logic [14:0] lowest_height;
  logic [15:0] spare_pair_height;
  logic [6:0]  spare_pair_span;
  logic [21:0] spare_pair_product;

  assign spare_vertex = spare[6:0];
  assign spare_dy = spare[13:7];
  assign spare_orient = spare[19:14];
  assign spare_boundary = spare[28:20];
  assign spare_height = 15'(spare_vertex * spare_vertex) + 15'(spare_dy * spare_dy);

  // lowest slot, selected by a one-hot copy of the slot count
  always_comb begin
    lowest_vertex = '0;
    lowest_height = '0;
    for (int k = 0; k < 4; k++) begin
      lowest_vertex |= slot_vertex[k] & {7{lowest_select[k]}};
      lowest_height |= slot_height[k] & {15{lowest_select[k]}};
    end
  end

  assign spare_pair_height = {1'b0, lowest_height} - {1'b0, spare_height};
  assign spare_pair_span = lowest_vertex - spare_vertex;
  assign spare_pair_product = lowest_height * spare_pair_span;

  // boundaries from the divider
  logic       result_valid;
  logic [7:0] result_index;
  logic [8:0] result_boundary;
  logic [7:0] result_slot;
  logic [8:0] boundary_now [4];

  assign result_slot = entries - 8'd1 - result_index;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      boundary_now[k] = slot_boundary[k];
      if (result_valid && result_slot == 8'(k)) begin
        boundary_now[k] = result_boundary;
      end
    end
  end

  // pop test against the top two entries
  logic               candidate;
  logic               skip;
  logic [15:0]        height_step;
  logic [6:0]         position_step;
  logic [6:0]         step_push;
  logic [6:0]         step_skip;
  logic [6:0]         step_pop;
  logic [21:0]        push_product;
  logic signed [24:0] pop_margin;
  logic               pop_test;
  logic               do_pop;
  logic               do_push;
  logic               holding;

  assign candidate = running && pixel_valid && pixel_edge;
  assign skip = running && pixel_valid && !pixel_edge;
  assign height_step = {1'b0, pixel_height} - {1'b0, slot_height[0]};

  // The pixel's distance from the top vertex is kept in a register, worked out for
  // every outcome a cycle early, so that no subtraction precedes the multipliers.
  assign step_push = next_position - pixel_position;
  assign step_skip = next_position - slot_vertex[0];
  assign step_pop = pixel_position - slot_vertex[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_step <= '0;
    end else if (do_push) begin
      position_step <= step_push;
    end else if (do_pop) begin
      position_step <= step_pop;
    end else if (skip || !pixel_valid) begin
      position_step <= step_skip;
    end
  end

  assign push_product = pixel_height * position_step;
  assign pop_margin = $signed(pair_height[0]) * $signed({1'b0, position_step})
                    + $signed({3'b000, pair_product[0]})
                    - $signed({1'b0, pixel_height}) * $signed({1'b0, pair_span[0]});
  assign pop_test = !pop_margin[24];
  assign do_pop = candidate && several && pop_test;
  assign do_push = candidate && !(several && pop_test);
  assign pixel_take = skip || do_push;
  assign holding = !do_push && !do_pop;

  // Occupancy after each outcome, worked out ahead of the decision. A refill is requested
  // while fewer than five entries sit in the slots, the spare and the macro read, which is
  // enough for pops on every cycle to find two filled slots. A cycle with neither push nor
  // pop never finds the spare beside a free slot, so holding moves nothing.
  logic [2:0] slots_pop;
  logic [2:0] slots_push;
  logic       spare_push;
  logic       spare_hold;
  logic [2:0] held_pop;
  logic [2:0] held_push;
  logic [2:0] held_hold;
  logic [7:0] entries_pop;
  logic [7:0] entries_push;
  logic       request_pop;
  logic       request_push;
  logic       request_hold;
  logic [7:0] address_pop;
  logic [7:0] address_push;
  logic [7:0] address_hold;

  assign slots_pop = spare_valid ? slots : slots - 3'd1;
  assign held_pop = slots_pop + {2'b00, refill_arriving} + {2'b00, refill_valid};
  assign entries_pop = entries - 8'd1;
  assign request_pop = held_pop < 3'd5 && entries_pop > {5'd0, held_pop};
  assign address_pop = entries_pop - {5'd0, held_pop} - 8'd1;

  always_comb begin
    if (slots == 3'd4) begin
      slots_push = 3'd4;
    end else if (spare_valid && slots != 3'd3) begin
      slots_push = slots + 3'd2;
    end else begin
      slots_push = slots + 3'd1;
    end
  end
  assign spare_push = slots == 3'd4 || (spare_valid && slots == 3'd3);
  assign held_push = slots_push + {2'b00, spare_push};
  assign entries_push = entries + 8'd1;
  assign request_push = held_push < 3'd5 && entries_push > {5'd0, held_push};
  assign address_push = entries_push - {5'd0, held_push} - 8'd1;

  assign spare_hold = refill_arriving || spare_valid;
  assign held_hold = slots + {2'b00, spare_hold} + {2'b00, refill_valid};
  assign request_hold = running && held_hold < 3'd5 && entries > {5'd0, held_hold};
  assign address_hold = entries - {5'd0, held_hold} - 8'd1;

  // next slot contents
  logic [6:0]  next_vertex [4];
  logic [6:0]  next_dy [4];
  logic [5:0]  next_orient [4];
  logic [8:0]  next_boundary [4];
  logic [14:0] next_height [4];
  logic [15:0] next_pair_height [3];
  logic [6:0]  next_pair_span [3];
  logic [21:0] next_pair_product [3];
  logic [2:0]  next_slots;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      next_vertex[k] = slot_vertex[k];
      next_dy[k] = slot_dy[k];
      next_orient[k] = slot_orient[k];
      next_boundary[k] = boundary_now[k];
      next_height[k] = slot_height[k];
    end
    for (int k = 0; k < 3; k++) begin
      next_pair_height[k] = pair_height[k];
      next_pair_span[k] = pair_span[k];
      next_pair_product[k] = pair_product[k];
    end
    next_slots = slots;

    if (do_push) begin
      next_vertex[0] = pixel_position;
      next_dy[0] = pixel_dy;
      next_orient[0] = pixel_orient;
      next_boundary[0] = occupied ? 9'd0 : 9'h1FF;
      next_height[0] = pixel_height;
      for (int k = 1; k < 4; k++) begin
        next_vertex[k] = slot_vertex[k - 1];
        next_dy[k] = slot_dy[k - 1];
        next_orient[k] = slot_orient[k - 1];
        next_boundary[k] = boundary_now[k - 1];
        next_height[k] = slot_height[k - 1];
      end
      next_pair_height[0] = height_step;
      next_pair_span[0] = position_step;
      next_pair_product[0] = push_product;
      for (int k = 1; k < 3; k++) begin
        next_pair_height[k] = pair_height[k - 1];
        next_pair_span[k] = pair_span[k - 1];
        next_pair_product[k] = pair_product[k - 1];
      end
      if (spare_valid && slots < 3'd3) begin
        for (int k = 0; k < 4; k++) begin
          if (32'(slots) + 1 == k) begin
            next_vertex[k] = spare_vertex;
            next_dy[k] = spare_dy;
            next_orient[k] = spare_orient;
            next_boundary[k] = spare_boundary;
            next_height[k] = spare_height;
          end
        end
        for (int k = 0; k < 3; k++) begin
          if (32'(slots) == k) begin
            next_pair_height[k] = spare_pair_height;
            next_pair_span[k] = spare_pair_span;
            next_pair_product[k] = spare_pair_product;
          end
        end
      end
      next_slots = slots_push;
    end else if (do_pop) begin
      for (int k = 0; k < 3; k++) begin
        next_vertex[k] = slot_vertex[k + 1];
        next_dy[k] = slot_dy[k + 1];
        next_orient[k] = slot_orient[k + 1];
        next_boundary[k] = boundary_now[k + 1];
        next_height[k] = slot_height[k + 1];
      end
      for (int k = 0; k < 2; k++) begin
        next_pair_height[k] = pair_height[k + 1];
        next_pair_span[k] = pair_span[k + 1];
        next_pair_product[k] = pair_product[k + 1];
      end
      if (spare_valid) begin
        for (int k = 0; k < 4; k++) begin
          if (32'(slots) == k + 1) begin
            next_vertex[k] = spare_vertex;
            next_dy[k] = spare_dy;
            next_orient[k] = spare_orient;
            next_boundary[k] = spare_boundary;
            next_height[k] = spare_height;
          end
        end
        for (int k = 0; k < 3; k++) begin
          if (32'(slots) == k + 2) begin
            next_pair_height[k] = spare_pair_height;
            next_pair_span[k] = spare_pair_span;
            next_pair_product[k] = spare_pair_product;
          end
        end
      end
      next_slots = slots_pop;
    end
  end

  // stack top registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        slot_vertex[k] <= '0;
        slot_dy[k] <= '0;
        slot_orient[k] <= '0;
        slot_boundary[k] <= '0;
        slot_height[k] <= '0;
      end
      for (int k = 0; k < 3; k++) begin
        pair_height[k] <= '0;
        pair_span[k] <= '0;
        pair_product[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        slot_vertex[k] <= next_vertex[k];
        slot_dy[k] <= next_dy[k];
        slot_orient[k] <= next_orient[k];
        slot_boundary[k] <= next_boundary[k];
        slot_height[k] <= next_height[k];
      end
      for (int k = 0; k < 3; k++) begin
        pair_height[k] <= next_pair_height[k];
        pair_span[k] <= next_pair_span[k];
        pair_product[k] <= next_pair_product[k];
      end
    end
  end

  // occupancy, spare and refill
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slots <= '0;
      lowest_select <= '0;
      entries <= '0;
      several <= 1'b0;
      spare_valid <= 1'b0;
      spare <= '0;
      refill_valid <= 1'b0;
      refill_address <= '0;
      refill_arriving <= 1'b0;
    end else if (line_begin) begin
      slots <= '0;
      lowest_select <= '0;
      entries <= '0;
      several <= 1'b0;
      spare_valid <= 1'b0;
      refill_valid <= 1'b0;
      refill_arriving <= 1'b0;
    end else begin
      slots <= next_slots;
      lowest_select <= ({4{do_push}} & lowest_of(slots_push))
                     | ({4{do_pop}} & lowest_of(slots_pop))
                     | ({4{holding}} & lowest_of(slots));
      refill_arriving <= refill_valid && !do_push;

      // and-or selects keep the candidate sums ahead of the decision
      entries <= ({8{do_push}} & entries_push) | ({8{do_pop}} & entries_pop) | ({8{holding}} & entries);
      several <= (do_push && occupied) || (do_pop && entries > 8'd2) || (holding && several);
      spare_valid <= (do_push && spare_push) || (do_pop && refill_arriving) || (holding && spare_hold);
      refill_valid <= (do_push && request_push) || (do_pop && request_pop) || (holding && request_hold);
      refill_address <= ({8{do_push}} & address_push) | ({8{do_pop}} & address_pop) | ({8{holding}} & address_hold);

      if (do_push) begin
        if (slots == 3'd4) begin
          spare <= stack_word(slot_vertex[3], slot_dy[3], slot_orient[3], boundary_now[3]);
        end
      end else if (refill_arriving) begin
        spare <= refill_data;
      end
    end
  end

  // boundary divider
  kampar_engine_divider u_divider (
    .clk(clk),
    .rst_n(rst_n),
    .start(do_push && occupied),
    .numerator(height_step),
    .divisor(position_step),
    .index(entries),
    .result_valid(result_valid),
    .result_index(result_index),
    .result_boundary(result_boundary)
  );

  // spill on push, flush at the end of the line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spill_valid <= 1'b0;
      spill_address <= '0;
      spill_data <= '0;
    end else if (state == BuildFlush) begin
      spill_valid <= {1'b0, phase} < slots;
      spill_address <= entries - 8'd1 - {6'd0, phase};
      spill_data <= stack_word(slot_vertex[phase], slot_dy[phase], slot_orient[phase], boundary_now[phase]);
    end else begin
      spill_valid <= do_push && slots == 3'd4;
      spill_address <= entries - 8'd4;
      spill_data <= stack_word(slot_vertex[3], slot_dy[3], slot_orient[3], boundary_now[3]);
    end
  end

  // line sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= BuildIdle;
      phase <= '0;
    end else begin
      unique case (state)
        BuildRun: begin
          if (pixel_take && pixel_last) begin
            state <= BuildDrain;
            phase <= '0;
          end
        end
        BuildDrain: begin
          phase <= phase + 2'd1;
          if (phase == 2'd2) begin
            state <= BuildFlush;
            phase <= '0;
          end
        end
        BuildFlush: begin
          phase <= phase + 2'd1;
          if (phase == 2'd3) begin
            state <= BuildDone;
          end
        end
        default: begin
          if (line_begin) begin
            state <= BuildRun;
          end
        end
      endcase
    end
  end

  assign line_done = state == BuildDone;
  assign line_entries = entries;

endmodule
