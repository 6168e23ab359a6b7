module kampar_engine_bist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             scan_en,

  input  logic             bist_en,
  input  logic             bist_valid,
  input  logic [1:0]       bist_sel,
  input  logic [7:0]       bist_addr,
  input  logic             bist_wen,
  input  logic [31:0]      bist_din,
  output logic             bist_dout_valid,
  output logic [31:0]      bist_dout,

  // functional requests, macro stack_select builds and the other fills
  input  logic             stack_select,
  input  logic             spill_valid,
  input  logic [7:0]       spill_address,
  input  logic [31:0]      spill_data,
  input  logic             refill_valid,
  input  logic [7:0]       refill_address,
  input  logic             fill_valid,
  input  logic [7:0]       fill_address,
  output logic [31:0]      refill_data,
  output logic [31:0]      fill_data,

  // macro pins
  output logic [1:0]       a_enable,
  output logic [1:0]       a_write,
  output logic [1:0][7:0]  a_addr,
  output logic [1:0][31:0] a_din,
  input  logic [1:0][31:0] a_dout,
  output logic [1:0]       b_enable,
  output logic [1:0]       b_write,
  output logic [1:0][7:0]  b_addr,
  output logic [1:0][31:0] b_din,
  input  logic [1:0][31:0] b_dout
);

  // port registers
  logic        en_q;
  logic        valid_q;
  logic [1:0]  sel_q;
  logic [7:0]  addr_q;
  logic        wen_q;
  logic [31:0] din_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_q <= 1'b0;
      valid_q <= 1'b0;
      sel_q <= '0;
      addr_q <= '0;
      wen_q <= 1'b0;
      din_q <= '0;
    end else begin
      en_q <= bist_en;
      valid_q <= bist_valid;
      sel_q <= bist_sel;
      addr_q <= bist_addr;
      wen_q <= bist_wen;
      din_q <= bist_din;
    end
  end

  // macro pins
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      if (en_q) begin
        a_enable[m] = valid_q && sel_q == {1'(m), 1'b0};
        a_write[m] = wen_q;
        a_addr[m] = addr_q;
        a_din[m] = din_q;
        b_enable[m] = valid_q && sel_q == {1'(m), 1'b1};
        b_write[m] = wen_q;
        b_addr[m] = addr_q;
      end else begin
        a_enable[m] = spill_valid && stack_select == 1'(m);
        a_write[m] = 1'b1;
        a_addr[m] = spill_address;
        a_din[m] = spill_data;
        b_enable[m] = stack_select == 1'(m) ? refill_valid : fill_valid;
        b_write[m] = 1'b0;
        b_addr[m] = stack_select == 1'(m) ? refill_address : fill_address;
      end
      b_din[m] = din_q;
      if (test_mode) begin
        a_enable[m] = 1'b0;
        b_enable[m] = 1'b0;
      end
    end
  end

  assign refill_data = stack_select ? b_dout[1] : b_dout[0];
  assign fill_data = stack_select ? b_dout[0] : b_dout[1];

  // read data, two edges after the request register
  logic       reading;
  logic [1:0] reading_sel;
  logic       dout_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      reading_sel <= '0;
      bist_dout_valid <= 1'b0;
    end else begin
      reading <= en_q && valid_q && !wen_q;
      reading_sel <= sel_q;
      bist_dout_valid <= reading;
    end
  end

  kampar_clock_gate u_dout_gate (
    .clk(clk),
    .enable(reading),
    .test_enable(scan_en),
    .gated_clk(dout_clock)
  );

  always_ff @(posedge dout_clock or negedge rst_n) begin
    if (!rst_n) begin
      bist_dout <= '0;
    end else begin
      unique case (reading_sel)
        2'b00: bist_dout <= a_dout[0];
        2'b01: bist_dout <= b_dout[0];
        2'b10: bist_dout <= a_dout[1];
        default: bist_dout <= b_dout[1];
      endcase
    end
  end

endmodule
