module kampar_tile_buffer
  import kampar_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        test_mode,
  input  logic                                        scan_en,

  // macro pins from the arbiter
  input  logic [BufferMacros-1:0]                     macro_enable,
  input  logic [BufferMacros-1:0]                     macro_write,
  input  logic [BufferMacros-1:0][BufferAddrBits-1:0] macro_addr,
  input  logic [BufferMacros-1:0][WordBits-1:0]       macro_din,
  input  logic [BufferMacros-1:0]                     read_column,
  input  logic [BufferMacros-1:0]                     read_row,
  input  logic [BufferMacros-1:0]                     read_packer,
  input  logic [BufferMacros-1:0]                     read_bist,

  // read data
  output logic [Banks-1:0]                            engine_data_valid,
  output logic [Banks-1:0][WordBits-1:0]              engine_data,
  output logic                                        packer_data_valid,
  output logic [WordBits-1:0]                         packer_data,
  output logic                                        bist_data_valid,
  output logic [WordBits-1:0]                         bist_data
);

  logic [BufferMacros-1:0] pin_enable;
  logic [BufferMacros-1:0][WordBits-1:0] macro_dout;

  assign pin_enable = macro_enable & {BufferMacros{!test_mode}};

  // buffer macros, bank y % 4, even and odd word
  kampar_sram_512x64 u_bank0_even (
    .clk(clk),
    .enable(pin_enable[0]),
    .write(macro_write[0]),
    .addr(macro_addr[0]),
    .din(macro_din[0]),
    .dout(macro_dout[0])
  );

  kampar_sram_512x64 u_bank0_odd (
    .clk(clk),
    .enable(pin_enable[1]),
    .write(macro_write[1]),
    .addr(macro_addr[1]),
    .din(macro_din[1]),
    .dout(macro_dout[1])
  );

  kampar_sram_512x64 u_bank1_even (
    .clk(clk),
    .enable(pin_enable[2]),
    .write(macro_write[2]),
    .addr(macro_addr[2]),
    .din(macro_din[2]),
    .dout(macro_dout[2])
  );

  kampar_sram_512x64 u_bank1_odd (
    .clk(clk),
    .enable(pin_enable[3]),
    .write(macro_write[3]),
    .addr(macro_addr[3]),
    .din(macro_din[3]),
    .dout(macro_dout[3])
  );

  kampar_sram_512x64 u_bank2_even (
    .clk(clk),
    .enable(pin_enable[4]),
    .write(macro_write[4]),
    .addr(macro_addr[4]),
    .din(macro_din[4]),
    .dout(macro_dout[4])
  );

  kampar_sram_512x64 u_bank2_odd (
    .clk(clk),
    .enable(pin_enable[5]),
    .write(macro_write[5]),
    .addr(macro_addr[5]),
    .din(macro_din[5]),
    .dout(macro_dout[5])
  );

  kampar_sram_512x64 u_bank3_even (
    .clk(clk),
    .enable(pin_enable[6]),
    .write(macro_write[6]),
    .addr(macro_addr[6]),
    .din(macro_din[6]),
    .dout(macro_dout[6])
  );

  kampar_sram_512x64 u_bank3_odd (
    .clk(clk),
    .enable(pin_enable[7]),
    .write(macro_write[7]),
    .addr(macro_addr[7]),
    .din(macro_din[7]),
    .dout(macro_dout[7])
  );

  // destination of each read, one stage with the macro and one with its data register
  logic [BufferMacros-1:0] column_issued;
  logic [BufferMacros-1:0] row_issued;
  logic [BufferMacros-1:0] packer_issued;
  logic [BufferMacros-1:0] bist_issued;
  logic [BufferMacros-1:0] column_returned;
  logic [BufferMacros-1:0] row_returned;
  logic [BufferMacros-1:0] packer_returned;
  logic [BufferMacros-1:0] bist_returned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_issued <= '0;
      row_issued <= '0;
      packer_issued <= '0;
      bist_issued <= '0;
      column_returned <= '0;
      row_returned <= '0;
      packer_returned <= '0;
      bist_returned <= '0;
    end else begin
      column_issued <= read_column & pin_enable;
      row_issued <= read_row & pin_enable;
      packer_issued <= read_packer & pin_enable;
      bist_issued <= read_bist & pin_enable;
      column_returned <= column_issued;
      row_returned <= row_issued;
      packer_returned <= packer_issued;
      bist_returned <= bist_issued;
    end
  end

  // read-data registers at the macro pins
  logic [BufferMacros-1:0] data_clk;
  logic [BufferMacros-1:0][WordBits-1:0] read_data;

  for (genvar macro = 0; macro < BufferMacros; macro++) begin : gen_read_data
    kampar_clock_gate u_gate (
      .clk(clk),
      .enable(column_issued[macro] || row_issued[macro] || packer_issued[macro] || bist_issued[macro]),
      .test_enable(scan_en),
      .gated_clk(data_clk[macro])
    );

    always_ff @(posedge data_clk[macro]) begin
      read_data[macro] <= macro_dout[macro];
    end
  end

  // read words of each bank and each macro row
  logic [BufferMacros-1:0] returned;
  logic [Banks-1:0][WordBits-1:0] bank_word;
  logic [1:0][WordBits-1:0] row_merge;
  logic [WordBits-1:0] north_word;
  logic [WordBits-1:0] south_word;

  assign returned = column_returned | row_returned | packer_returned | bist_returned;

  for (genvar bank = 0; bank < Banks; bank++) begin : gen_bank
    assign bank_word[bank] = (read_data[2*bank] & {WordBits{returned[2*bank]}})
        | (read_data[2*bank+1] & {WordBits{returned[2*bank+1]}});
  end

  assign row_merge[0] = bank_word[0] | bank_word[1];
  assign row_merge[1] = bank_word[2] | bank_word[3];

  // a consumer in the other half sees a row through its row word alone
  kampar_keep_buffer #(
    .Width(WordBits)
  ) u_north_keep (
    .data_in(row_merge[0]),
    .data_out(north_word)
  );

  kampar_keep_buffer #(
    .Width(WordBits)
  ) u_south_keep (
    .data_in(row_merge[1]),
    .data_out(south_word)
  );

  // Engine e uses only lane e in the column pass, so that lane alone merges both rows.
  // Its other lanes come from its own bank, which is all it reads in the row pass.
  logic [1:0] column_valid;

  assign column_valid[0] = |column_returned[BufferMacros/2-1:0];
  assign column_valid[1] = |column_returned[BufferMacros-1:BufferMacros/2];

  for (genvar engine = 0; engine < Banks; engine++) begin : gen_engine
    logic own_bank;

    assign own_bank = row_returned[2*engine] || row_returned[2*engine+1];

    for (genvar lane = 0; lane < LanesPerWord; lane++) begin : gen_lane
      if (lane == engine) begin : gen_own
        assign engine_data[engine][PixelBits*lane +: PixelBits] = own_bank
            ? bank_word[engine][PixelBits*lane +: PixelBits]
            : north_word[PixelBits*lane +: PixelBits] | south_word[PixelBits*lane +: PixelBits];
      end else begin : gen_other
        assign engine_data[engine][PixelBits*lane +: PixelBits] = bank_word[engine][PixelBits*lane +: PixelBits];
      end
    end

    assign engine_data_valid[engine] = (|column_valid) || own_bank;
  end

  // output packer in the south channel, bist port in the north-west strip
  assign packer_data = north_word | south_word;
  assign bist_data = north_word | south_word;
  assign packer_data_valid = |packer_returned;
  assign bist_data_valid = |bist_returned;

  // gate-level runs start from random state, so the checks wait for the first reset.
  // the assertions are the flag's only load, so synthesis drops it with them
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_applied <= 1'b1;
    end
  end

  for (genvar bank = 0; bank < Banks; bank++) begin : gen_bank_check
    one_per_bank: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied)
      !(returned[2*bank] && returned[2*bank+1]));
  end

  one_broadcast: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied)
    !(|(column_returned | packer_returned | bist_returned)) || $onehot(returned));

endmodule
