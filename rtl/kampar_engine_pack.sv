module kampar_engine_pack (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pass,
  input  logic [1:0]  engine,

  input  logic        pixel_valid,
  input  logic [6:0]  pixel_position,
  input  logic [4:0]  pixel_line,
  input  logic [15:0] pixel_value,

  output logic        word_valid,
  output logic [11:0] word_addr,
  output logic [3:0]  word_lanes,
  output logic [63:0] word_data
);

  // row pass collects lanes 0 to 2, lane 3 completes the word
  logic [15:0] held [3];

  for (genvar i = 0; i < 3; i++) begin : g_lane
    logic lane_clock;
    logic [15:0] content;

    kampar_clock_gate u_gate (
      .clk(clk),
      .enable(pixel_valid && pass && pixel_position[1:0] == 2'(i)),
      .test_enable(scan_en),
      .gated_clk(lane_clock)
    );

    always_ff @(posedge lane_clock or negedge rst_n) begin
      if (!rst_n) begin
        content <= '0;
      end else begin
        content <= pixel_value;
      end
    end

    assign held[i] = content;
  end

  assign word_valid = pixel_valid && (!pass || pixel_position[1:0] == 2'd3);

  always_comb begin
    if (pass) begin
      word_addr = {pixel_line, engine, pixel_position[6:2]};
      word_lanes = 4'b1111;
      word_data = {pixel_value, held[2], held[1], held[0]};
    end else begin
      word_addr = {pixel_position, pixel_line};
      word_lanes = 4'b0001 << engine;
      word_data = {48'd0, pixel_value} << (16 * engine);
    end
  end

endmodule
