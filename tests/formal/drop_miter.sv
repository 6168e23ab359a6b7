module kampar_engine_drop_miter #(
  parameter bit Helpers = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        line_begin,
  input  logic        pixel_valid,
  input  logic        pixel_edge,
  input  logic        pixel_last,
  input  logic [6:0]  pixel_position,
  input  logic [6:0]  pixel_dy,
  input  logic [5:0]  pixel_orient,
  input  logic [14:0] pixel_height,
  input  logic [6:0]  next_position,
  input  logic [31:0] refill_data,
  input  logic        pop_decision,
  input  logic [14:0] spare_height,
  input  logic [21:0] push_product,
  input  logic [21:0] spare_pair_product,
  input  logic        suppress
);

  logic        line_done [2];
  logic [7:0]  line_entries [2];
  logic        pixel_take [2];
  logic        spill_valid [2];
  logic [7:0]  spill_address [2];
  logic [31:0] spill_data [2];
  logic        refill_valid [2];
  logic [7:0]  refill_address [2];

  kampar_engine_build u_reference (
    .clk(clk),
    .rst_n(rst_n),
    .line_begin(line_begin),
    .line_done(line_done[0]),
    .line_entries(line_entries[0]),
    .pixel_valid(pixel_valid),
    .pixel_edge(pixel_edge),
    .pixel_last(pixel_last),
    .pixel_position(pixel_position),
    .pixel_dy(pixel_dy),
    .pixel_orient(pixel_orient),
    .pixel_height(pixel_height),
    .next_position(next_position),
    .pixel_take(pixel_take[0]),
    .spill_valid(spill_valid[0]),
    .spill_address(spill_address[0]),
    .spill_data(spill_data[0]),
    .refill_valid(refill_valid[0]),
    .refill_address(refill_address[0]),
    .refill_data(refill_data)
  );

  kampar_engine_build u_suppressed (
    .clk(clk),
    .rst_n(rst_n),
    .line_begin(line_begin),
    .line_done(line_done[1]),
    .line_entries(line_entries[1]),
    .pixel_valid(pixel_valid),
    .pixel_edge(pixel_edge),
    .pixel_last(pixel_last),
    .pixel_position(pixel_position),
    .pixel_dy(pixel_dy),
    .pixel_orient(pixel_orient),
    .pixel_height(pixel_height),
    .next_position(next_position),
    .pixel_take(pixel_take[1]),
    .spill_valid(spill_valid[1]),
    .spill_address(spill_address[1]),
    .spill_data(spill_data[1]),
    .refill_valid(refill_valid[1]),
    .refill_address(refill_address[1]),
    .refill_data(refill_data)
  );

  // reset and the first copy's inputs are assumed by the bound checks
  logic first = 1'b1;
  logic settled;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  assign settled = !first && rst_n;

  // A division is stale once its entry is popped, which is the top entry at the index
  // the division carries. Both copies run the same divisions, so the second copy's
  // stages stand for both.
  logic [7:0] entries;
  logic       pops;
  logic       stale_2;
  logic       stale_3;
  logic [7:0] index_1;
  logic [7:0] index_2;
  logic [7:0] index_3;
  logic       valid_1;
  logic       valid_2;
  logic       valid_3;

  assign entries = u_suppressed.entries;
  assign pops = u_suppressed.do_pop;
  assign index_1 = u_suppressed.u_divider.index_1;
  assign index_2 = u_suppressed.u_divider.index_2;
  assign index_3 = u_suppressed.u_divider.index_3;
  assign valid_1 = u_suppressed.u_divider.valid_1;
  assign valid_2 = u_suppressed.u_divider.valid_2;
  assign valid_3 = u_suppressed.u_divider.valid_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale_2 <= 1'b0;
      stale_3 <= 1'b0;
    end else begin
      stale_2 <= valid_1 && pops && index_1 == entries - 8'd1;
      stale_3 <= valid_2 && (stale_2 || (pops && index_2 == entries - 8'd1));
    end
  end

  // The proof script drives the second build's result valid from one of these, and the
  // pop test and three products of both copies from the inputs of those names. Sharing
  // them is sound because the operands are asserted equal below.
  logic fresh_result;
  logic any_result;

  assign fresh_result = valid_3 && !stale_3;
  assign any_result = valid_3 && !stale_3 && !suppress;

  // same outputs
  always_comb begin
    if (settled) begin
      assert (line_done[0] == line_done[1]);
      assert (line_entries[0] == line_entries[1]);
      assert (pixel_take[0] == pixel_take[1]);
      assert (spill_valid[0] == spill_valid[1]);
      assert (spill_address[0] == spill_address[1]);
      assert (spill_data[0] == spill_data[1]);
      assert (refill_valid[0] == refill_valid[1]);
      assert (refill_address[0] == refill_address[1]);
    end
  end

  // same operands of the shared pop test and products
  always_comb begin
    if (settled) begin
      assert (u_reference.pair_height[0] == u_suppressed.pair_height[0]);
      assert (u_reference.pair_span[0] == u_suppressed.pair_span[0]);
      assert (u_reference.pair_product[0] == u_suppressed.pair_product[0]);
      assert (u_reference.position_step == u_suppressed.position_step);
      assert (u_reference.several == u_suppressed.several);
      assert (u_reference.spare[19:0] == u_suppressed.spare[19:0]);
      assert (u_reference.lowest_select == u_suppressed.lowest_select);
      for (int k = 0; k < 4; k++) begin
        assert (u_reference.slot_vertex[k] == u_suppressed.slot_vertex[k]);
        assert (u_reference.slot_height[k] == u_suppressed.slot_height[k]);
      end
    end
  end

  // Induction helpers. All state but the boundaries is the same in both copies. A stale
  // result aims at no slot, or at slot 0 whose entry was pushed at the same index and
  // whose own division has just started. A slot whose boundary differs has its own
  // result in stage 2 or 3.
  always_comb begin
    if (settled && Helpers) begin
      assert (u_reference.several == (entries >= 8'd2));
      assert (u_reference.state == u_suppressed.state);
      assert (u_reference.phase == u_suppressed.phase);
      assert (u_reference.slots == u_suppressed.slots);
      assert (u_reference.entries == u_suppressed.entries);
      assert (u_reference.spare_valid == u_suppressed.spare_valid);
      assert (u_reference.spare == u_suppressed.spare);
      assert (u_reference.refill_arriving == u_suppressed.refill_arriving);
      for (int k = 0; k < 4; k++) begin
        assert (u_reference.slot_dy[k] == u_suppressed.slot_dy[k]);
        assert (u_reference.slot_orient[k] == u_suppressed.slot_orient[k]);
      end
      for (int k = 1; k < 3; k++) begin
        assert (u_reference.pair_height[k] == u_suppressed.pair_height[k]);
        assert (u_reference.pair_span[k] == u_suppressed.pair_span[k]);
        assert (u_reference.pair_product[k] == u_suppressed.pair_product[k]);
      end

      assert (u_reference.u_divider.valid_1 == u_suppressed.u_divider.valid_1);
      assert (u_reference.u_divider.negative_1 == u_suppressed.u_divider.negative_1);
      assert (u_reference.u_divider.dividend_1 == u_suppressed.u_divider.dividend_1);
      assert (u_reference.u_divider.divisor_1 == u_suppressed.u_divider.divisor_1);
      assert (u_reference.u_divider.index_1 == u_suppressed.u_divider.index_1);
      assert (u_reference.u_divider.valid_2 == u_suppressed.u_divider.valid_2);
      assert (u_reference.u_divider.negative_2 == u_suppressed.u_divider.negative_2);
      assert (u_reference.u_divider.saturated_2 == u_suppressed.u_divider.saturated_2);
      assert (u_reference.u_divider.remainder_2 == u_suppressed.u_divider.remainder_2);
      assert (u_reference.u_divider.dividend_2 == u_suppressed.u_divider.dividend_2);
      assert (u_reference.u_divider.quotient_2 == u_suppressed.u_divider.quotient_2);
      assert (u_reference.u_divider.divisor_2 == u_suppressed.u_divider.divisor_2);
      assert (u_reference.u_divider.index_2 == u_suppressed.u_divider.index_2);
      assert (u_reference.u_divider.valid_3 == u_suppressed.u_divider.valid_3);
      assert (u_reference.u_divider.negative_3 == u_suppressed.u_divider.negative_3);
      assert (u_reference.u_divider.saturated_3 == u_suppressed.u_divider.saturated_3);
      assert (u_reference.u_divider.remainder_3 == u_suppressed.u_divider.remainder_3);
      assert (u_reference.u_divider.dividend_3 == u_suppressed.u_divider.dividend_3);
      assert (u_reference.u_divider.quotient_3 == u_suppressed.u_divider.quotient_3);
      assert (u_reference.u_divider.divisor_3 == u_suppressed.u_divider.divisor_3);
      assert (u_reference.u_divider.index_3 == u_suppressed.u_divider.index_3);

      assert (!stale_2 || (valid_2 && index_2 == entries));
      assert (!stale_3 || (valid_3 && (index_3 == entries || index_3 == entries + 8'd1
              || (index_3 == entries - 8'd1 && valid_1 && index_1 == index_3))));
      for (int k = 0; k < 4; k++) begin
        if (u_reference.slot_boundary[k] != u_suppressed.slot_boundary[k]) begin
          assert ((valid_2 && !stale_2 && entries - 8'd1 - index_2 == 8'(k))
                  || (valid_3 && !stale_3 && entries - 8'd1 - index_3 == 8'(k)));
        end
      end
    end
  end

  // a stale result lands on a newer entry at the same index, and the copies then differ
  // in that slot until its own result arrives
  always_comb begin
    if (settled) begin
      cover (valid_3 && stale_3 && index_3 == entries - 8'd1);
      cover (u_reference.slot_boundary[0] != u_suppressed.slot_boundary[0]);
    end
  end

endmodule
