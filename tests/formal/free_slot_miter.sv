module kampar_engine_free_slot_miter #(
  parameter bit Helpers = 1'b1,
  parameter bit LowestToo = 1'b0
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
  input  logic [21:0] spare_pair_product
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

  kampar_engine_build u_scrambled (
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

  // The proof script cuts the second copy's orientation, column distance and boundary
  // registers to free values, which are held to the first copy's in the occupied slots
  // only. The pop test and three products of both copies come from the inputs of those
  // names, which is sound because their operands are asserted equal below.
  logic [2:0] slots;
  logic [2:0] kept;

  assign slots = u_reference.slots;
  assign kept = (LowestToo && slots != 3'd0) ? slots - 3'd1 : slots;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (k < 32'(kept)) begin
        assume (u_scrambled.slot_orient[k] == u_reference.slot_orient[k]);
        assume (u_scrambled.slot_dy[k] == u_reference.slot_dy[k]);
        assume (u_scrambled.slot_boundary[k] == u_reference.slot_boundary[k]);
      end
    end
  end

  // same outputs, and spill data while it is written
  always_comb begin
    if (settled) begin
      assert (line_done[0] == line_done[1]);
      assert (line_entries[0] == line_entries[1]);
      assert (pixel_take[0] == pixel_take[1]);
      assert (spill_valid[0] == spill_valid[1]);
      assert (spill_address[0] == spill_address[1]);
      assert (!spill_valid[0] || spill_data[0] == spill_data[1]);
      assert (refill_valid[0] == refill_valid[1]);
      assert (refill_address[0] == refill_address[1]);
    end
  end

  // the slots occupied in the next cycle get the same contents
  always_comb begin
    if (settled && !line_begin) begin
      for (int k = 0; k < 4; k++) begin
        if (k < 32'(u_reference.next_slots)) begin
          assert (u_scrambled.next_orient[k] == u_reference.next_orient[k]);
          assert (u_scrambled.next_dy[k] == u_reference.next_dy[k]);
          assert (u_scrambled.next_boundary[k] == u_reference.next_boundary[k]);
        end
      end
    end
  end

  // same operands of the shared pop test and products
  always_comb begin
    if (settled) begin
      assert (u_reference.pair_height[0] == u_scrambled.pair_height[0]);
      assert (u_reference.pair_span[0] == u_scrambled.pair_span[0]);
      assert (u_reference.pair_product[0] == u_scrambled.pair_product[0]);
      assert (u_reference.position_step == u_scrambled.position_step);
      assert (u_reference.several == u_scrambled.several);
      assert (u_reference.spare[19:0] == u_scrambled.spare[19:0]);
      assert (u_reference.lowest_select == u_scrambled.lowest_select);
      for (int k = 0; k < 4; k++) begin
        assert (u_reference.slot_vertex[k] == u_scrambled.slot_vertex[k]);
        assert (u_reference.slot_height[k] == u_scrambled.slot_height[k]);
      end
    end
  end

  // induction helpers: all other state is the same in both copies
  always_comb begin
    if (settled && Helpers) begin
      assert (u_reference.several == (u_reference.entries >= 8'd2));
      assert (u_reference.state == u_scrambled.state);
      assert (u_reference.phase == u_scrambled.phase);
      assert (u_reference.slots == u_scrambled.slots);
      assert (u_reference.entries == u_scrambled.entries);
      assert (u_reference.spare_valid == u_scrambled.spare_valid);
      assert (u_reference.spare == u_scrambled.spare);
      assert (u_reference.refill_arriving == u_scrambled.refill_arriving);
      for (int k = 1; k < 3; k++) begin
        assert (u_reference.pair_height[k] == u_scrambled.pair_height[k]);
        assert (u_reference.pair_span[k] == u_scrambled.pair_span[k]);
        assert (u_reference.pair_product[k] == u_scrambled.pair_product[k]);
      end

      assert (u_reference.u_divider.valid_1 == u_scrambled.u_divider.valid_1);
      assert (u_reference.u_divider.negative_1 == u_scrambled.u_divider.negative_1);
      assert (u_reference.u_divider.dividend_1 == u_scrambled.u_divider.dividend_1);
      assert (u_reference.u_divider.divisor_1 == u_scrambled.u_divider.divisor_1);
      assert (u_reference.u_divider.index_1 == u_scrambled.u_divider.index_1);
      assert (u_reference.u_divider.valid_2 == u_scrambled.u_divider.valid_2);
      assert (u_reference.u_divider.negative_2 == u_scrambled.u_divider.negative_2);
      assert (u_reference.u_divider.saturated_2 == u_scrambled.u_divider.saturated_2);
      assert (u_reference.u_divider.remainder_2 == u_scrambled.u_divider.remainder_2);
      assert (u_reference.u_divider.dividend_2 == u_scrambled.u_divider.dividend_2);
      assert (u_reference.u_divider.quotient_2 == u_scrambled.u_divider.quotient_2);
      assert (u_reference.u_divider.divisor_2 == u_scrambled.u_divider.divisor_2);
      assert (u_reference.u_divider.index_2 == u_scrambled.u_divider.index_2);
      assert (u_reference.u_divider.valid_3 == u_scrambled.u_divider.valid_3);
      assert (u_reference.u_divider.negative_3 == u_scrambled.u_divider.negative_3);
      assert (u_reference.u_divider.saturated_3 == u_scrambled.u_divider.saturated_3);
      assert (u_reference.u_divider.remainder_3 == u_scrambled.u_divider.remainder_3);
      assert (u_reference.u_divider.dividend_3 == u_scrambled.u_divider.dividend_3);
      assert (u_reference.u_divider.quotient_3 == u_scrambled.u_divider.quotient_3);
      assert (u_reference.u_divider.divisor_3 == u_scrambled.u_divider.divisor_3);
      assert (u_reference.u_divider.index_3 == u_scrambled.u_divider.index_3);
    end
  end

  // a pop refills from the spare while slot 3 is free, and a flush passes a free slot
  always_comb begin
    if (settled) begin
      cover (u_reference.do_pop && u_reference.spare_valid && slots < 3'd4);
      cover (u_reference.state == 3'd3 && {1'b0, u_reference.phase} >= slots);
    end
  end

endmodule
