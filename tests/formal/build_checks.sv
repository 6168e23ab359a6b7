module kampar_engine_build_checks #(
  parameter bit Assume = 1'b0
) (
  input logic        clk,
  input logic        rst_n,
  input logic        line_begin,
  input logic        line_done,
  input logic        pixel_valid,
  input logic        pixel_edge,
  input logic        pixel_last,
  input logic [6:0]  pixel_position,
  input logic [6:0]  pixel_dy,
  input logic [5:0]  pixel_orient,
  input logic [14:0] pixel_height,
  input logic        pixel_take,
  input logic        idle,
  input logic        running,
  input logic        draining,
  input logic        holding,
  input logic        do_pop,
  input logic        spare_valid,
  input logic [2:0]  slots,
  input logic        refill_arriving,
  input logic [7:0]  entries,
  input logic        valid_1,
  input logic [7:0]  index_1,
  input logic        valid_2,
  input logic [7:0]  index_2,
  input logic        valid_3
);

  // start from reset
  logic first = 1'b1;
  logic settled;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

  assign settled = !first && rst_n;

  // inputs as the engine drives them
  logic        begun;
  logic        offered;
  logic [42:0] offered_pixel;
  logic [42:0] pixel;
  logic        line_rule;
  logic        pixel_rule;

  assign pixel = {pixel_edge, pixel_last, pixel_position, pixel_dy, pixel_orient, pixel_height};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      begun <= 1'b0;
      offered <= 1'b0;
      offered_pixel <= '0;
    end else begin
      begun <= begun || line_begin;
      offered <= running && pixel_valid && !pixel_take;
      offered_pixel <= pixel;
    end
  end

  // a line begins only after line_done, but for the first after reset, and a pixel
  // that is not taken stays at the head unchanged
  assign line_rule = !line_begin || !begun || line_done;
  assign pixel_rule = !offered || (pixel_valid && pixel == offered_pixel);

  always_comb begin
    if (settled) begin
      if (Assume) begin
        assume (line_rule);
        assume (pixel_rule);
      end else begin
        assert (line_rule);
        assert (pixel_rule);
      end
    end
  end

  // A hold never finds the spare entry valid beside a free slot, so the stack top needs
  // no move on a hold. The cycle after a pop is another pop or a push, and a push leaves
  // the slots full or holding every entry.
  logic spare_beside_free;
  logic hold_rule;

  assign spare_beside_free = running && spare_valid && slots != 3'd4;
  assign hold_rule = !(holding && spare_beside_free);

  always_comb begin
    if (settled) begin
      if (Assume) begin
        assume (hold_rule);
      end else begin
        assert (hold_rule);
      end
    end
  end

  // results in flight belong to the top entry or lie within one push or pop of it,
  // and a line holds at most 128 entries
  logic [7:0] age_2;
  logic       flight_rule;

  assign age_2 = entries - index_2;
  assign flight_rule = (!valid_1 || index_1 == entries - 8'd1)
                    && (!valid_2 || age_2 <= 8'd2)
                    && (!(valid_1 || valid_2 || valid_3) || running || draining)
                    && (begun || idle)
                    && entries <= 8'd128;

  always_comb begin
    if (settled) begin
      if (Assume) begin
        assume (flight_rule);
      end else begin
        assert (flight_rule);
      end
    end
  end

  // the slots hold at most four entries, and two once the line has two
  logic slot_rule;

  assign slot_rule = slots <= 3'd4 && {5'd0, slots} <= entries && (entries < 8'd2 || slots >= 3'd2);

  always_comb begin
    if (settled) begin
      if (Assume) begin
        assume (slot_rule);
      end else begin
        assert (slot_rule);
      end
    end
  end

  // the states next to a hold beside a free slot are reached
  always_comb begin
    if (settled && !Assume) begin
      cover (do_pop && spare_valid && slots < 3'd4);
      cover (holding && refill_arriving);
    end
  end

endmodule
