module kampar_engine_line_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       running,
  input logic [7:0] entries,
  input logic [6:0] position,
  input logic [1:0] held
);

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // every entry of a running line is a pixel taken before the head
  logic [6:0] taken;

  assign taken = position - 7'(held);

  always_comb begin
    if (!first && rst_n && running) begin
      assert (entries <= {1'b0, taken});
    end
  end

endmodule

bind kampar_engine kampar_engine_line_checks u_line_checks (
  .clk(clk),
  .rst_n(rst_n),
  .running(u_build.running),
  .entries(u_build.entries),
  .position(u_unpack.position),
  .held(u_unpack.held)
);
