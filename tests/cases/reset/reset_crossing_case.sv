module reset_crossing_case (
  input  logic clk,
  input  logic axi_clk,
  input  logic rst_n,
  input  logic axi_rst_n,
  input  logic data,
  output logic core_q,
  output logic axi_q
);

  logic core_alive;
  logic axi_alive;

  // read on the other clock, so the check must fail
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  // synchronous reset, read on the other clock, allowed
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_alive <= 1'b0;
    end else begin
      axi_alive <= 1'b1;
    end
  end

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      axi_q <= 1'b0;
    end else begin
      axi_q <= core_alive && data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_q <= 1'b0;
    end else begin
      core_q <= axi_alive && data;
    end
  end

endmodule
