module kampar_engine_divider (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [15:0] numerator,
  input  logic [6:0]  divisor,
  input  logic [7:0]  index,

  output logic        result_valid,
  output logic [7:0]  result_index,
  output logic [8:0]  result_boundary
);

  // floor(n / 2d) is computed as floor(floor(n / 2) / d). A negative numerator always
  // clamps to -1, and a quotient of 128 or more clamps to 128, so only seven quotient
  // bits of a 14-bit dividend are divided out.
  function automatic logic [7:0] divide_step(
    input logic [6:0] remainder,
    input logic       dividend_bit,
    input logic [6:0] divisor_value
  );
    logic [8:0] difference;
    difference = {1'b0, remainder, dividend_bit} - {2'b00, divisor_value};
    if (difference[8]) begin
      return {1'b0, remainder[5:0], dividend_bit};
    end
    return {1'b1, difference[6:0]};
  endfunction

  // stage 1
  logic        valid_1;
  logic        negative_1;
  logic [13:0] dividend_1;
  logic [6:0]  divisor_1;
  logic [7:0]  index_1;

  // stage 2
  logic        valid_2;
  logic        negative_2;
  logic        saturated_2;
  logic [6:0]  remainder_2;
  logic [4:0]  dividend_2;
  logic [1:0]  quotient_2;
  logic [6:0]  divisor_2;
  logic [7:0]  index_2;

  // stage 3
  logic        valid_3;
  logic        negative_3;
  logic        saturated_3;
  logic [6:0]  remainder_3;
  logic [1:0]  dividend_3;
  logic [4:0]  quotient_3;
  logic [7:0]  index_3;
  logic [6:0]  divisor_3;

  logic [7:0] step_6;
  logic [7:0] step_5;
  logic [7:0] step_4;
  logic [7:0] step_3;
  logic [7:0] step_2;
  logic [7:0] step_1;
  logic [7:0] step_0;

  assign step_6 = divide_step(dividend_1[13:7], dividend_1[6], divisor_1);
  assign step_5 = divide_step(step_6[6:0], dividend_1[5], divisor_1);

  assign step_4 = divide_step(remainder_2, dividend_2[4], divisor_2);
  assign step_3 = divide_step(step_4[6:0], dividend_2[3], divisor_2);
  assign step_2 = divide_step(step_3[6:0], dividend_2[2], divisor_2);

  assign step_1 = divide_step(remainder_3, dividend_3[1], divisor_3);
  assign step_0 = divide_step(step_1[6:0], dividend_3[0], divisor_3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      negative_1 <= 1'b0;
      dividend_1 <= '0;
      divisor_1 <= '0;
      index_1 <= '0;
      valid_2 <= 1'b0;
      negative_2 <= 1'b0;
      saturated_2 <= 1'b0;
      remainder_2 <= '0;
      dividend_2 <= '0;
      quotient_2 <= '0;
      divisor_2 <= '0;
      index_2 <= '0;
      valid_3 <= 1'b0;
      negative_3 <= 1'b0;
      saturated_3 <= 1'b0;
      remainder_3 <= '0;
      dividend_3 <= '0;
      quotient_3 <= '0;
      divisor_3 <= '0;
      index_3 <= '0;
    end else begin
      valid_1 <= start;
      negative_1 <= numerator[15];
      dividend_1 <= numerator[14:1];
      divisor_1 <= divisor;
      index_1 <= index;

      valid_2 <= valid_1;
      negative_2 <= negative_1;
      saturated_2 <= dividend_1[13:7] >= divisor_1;
      remainder_2 <= step_5[6:0];
      dividend_2 <= dividend_1[4:0];
      quotient_2 <= {step_6[7], step_5[7]};
      divisor_2 <= divisor_1;
      index_2 <= index_1;

      valid_3 <= valid_2;
      negative_3 <= negative_2;
      saturated_3 <= saturated_2;
      remainder_3 <= step_2[6:0];
      dividend_3 <= dividend_2[1:0];
      quotient_3 <= {quotient_2, step_4[7], step_3[7], step_2[7]};
      divisor_3 <= divisor_2;
      index_3 <= index_2;
    end
  end

  // clamp and result
  always_comb begin
    if (negative_3) begin
      result_boundary = 9'h1FF;
    end else if (saturated_3) begin
      result_boundary = 9'd128;
    end else begin
      result_boundary = {2'b00, quotient_3, step_1[7], step_0[7]};
    end
  end

  assign result_valid = valid_3;
  assign result_index = index_3;

endmodule
