module kampar_bank_arbiter
  import kampar_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic                                      row_pass,

  // engine read and write-back ports
  input  logic [Banks-1:0]                          rd_req_valid,
  output logic [Banks-1:0]                          rd_req_ready,
  input  logic [Banks-1:0][AddrBits-1:0]            rd_req_addr,
  input  logic [Banks-1:0]                          wr_valid,
  output logic [Banks-1:0]                          wr_ready,
  input  logic [Banks-1:0][AddrBits-1:0]            wr_addr,
  input  logic [Banks-1:0][LanesPerWord-1:0]        wr_lanes,
  input  logic [Banks-1:0][WordBits-1:0]            wr_data,
  output logic                                      write_idle,

  // ingest
  input  logic                                      ingest_valid,
  input  logic [1:0]                                ingest_bank,
  input  logic [BufferAddrBits-1:0]                 ingest_addr,
  input  logic [WordBits-1:0]                       ingest_even_data,
  input  logic [WordBits-1:0]                       ingest_odd_data,

  // output packer
  input  logic                                      packer_valid,
  input  logic [AddrBits-1:0]                       packer_addr,

  // bist port
  input  logic                                      bist_valid,
  input  logic [2:0]                                bist_macro,
  input  logic [BufferAddrBits-1:0]                 bist_addr,
  input  logic                                      bist_write,
  input  logic [WordBits-1:0]                       bist_data,

  // macro pins and read destinations
  output logic [BufferMacros-1:0]                   macro_enable,
  output logic [BufferMacros-1:0]                   macro_write,
  output logic [BufferMacros-1:0][BufferAddrBits-1:0] macro_addr,
  output logic [BufferMacros-1:0][WordBits-1:0]     macro_din,
  output logic [BufferMacros-1:0]                   read_column,
  output logic [BufferMacros-1:0]                   read_row,
  output logic [BufferMacros-1:0]                   read_packer,
  output logic [BufferMacros-1:0]                   read_bist
);

  logic [Banks-1:0] read_head_valid;
  logic [Banks-1:0][AddrBits-1:0] read_head_addr;
  logic [Banks-1:0] read_pop;
  logic [Banks-1:0] write_head_valid;
  logic [Banks-1:0][AddrBits+WordBits-1:0] write_head;
  logic [Banks-1:0][AddrBits-1:0] write_head_addr;
  logic [Banks-1:0][WordBits-1:0] write_head_data;
  logic [Banks-1:0] write_pop;
  logic [Banks-1:0] write_empty;

  // request queues, one read and one write per engine
  for (genvar engine = 0; engine < Banks; engine++) begin : gen_queue
    kampar_request_queue #(
      .Width(AddrBits)
    ) u_read_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(rd_req_valid[engine]),
      .push_data(rd_req_addr[engine]),
      .ready(rd_req_ready[engine]),
      .head_valid(read_head_valid[engine]),
      .head_data(read_head_addr[engine]),
      .pop(read_pop[engine]),
      .empty()
    );

    kampar_request_queue #(
      .Width(AddrBits + WordBits)
    ) u_write_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(wr_valid[engine]),
      .push_data({wr_addr[engine], wr_data[engine]}),
      .ready(wr_ready[engine]),
      .head_valid(write_head_valid[engine]),
      .head_data(write_head[engine]),
      .pop(write_pop[engine]),
      .empty(write_empty[engine])
    );

    assign write_head_addr[engine] = write_head[engine][AddrBits+WordBits-1:WordBits];
    assign write_head_data[engine] = write_head[engine][WordBits-1:0];
  end

  assign write_idle = &write_empty;

  // word address {y, w}: bank y % 4, macro w % 2, macro address {y / 4, w / 2}
  logic column_read;
  logic column_write;
  logic column_conflict;
  logic column_read_go;
  logic [2:0] column_read_macro;
  logic [2:0] column_write_macro;
  logic [Banks-1:0] row_write;
  logic [Banks-1:0] row_read;

  // column pass, merged requests of all four engines
  assign column_read = !row_pass && (&read_head_valid);
  assign column_write = !row_pass && (&write_head_valid);
  assign column_read_macro = {read_head_addr[0][6:5], read_head_addr[0][0]};
  assign column_write_macro = {write_head_addr[0][6:5], write_head_addr[0][0]};
  assign column_conflict = column_read && column_write && (column_read_macro == column_write_macro);
  assign column_read_go = column_read && !column_conflict;

  // row pass, engine b on bank b, write first on one macro
  for (genvar bank = 0; bank < Banks; bank++) begin : gen_row
    assign row_write[bank] = row_pass && write_head_valid[bank];
    assign row_read[bank] = row_pass && read_head_valid[bank]
        && !(row_write[bank] && (write_head_addr[bank][0] == read_head_addr[bank][0]));
    assign read_pop[bank] = column_read_go || row_read[bank];
    assign write_pop[bank] = column_write || row_write[bank];
  end

  // bist request stage. Each row keeps its own valid, slot and write beside it, which
  // select its macros. Data and address are kept once beside the north row and reach
  // the south row on the southbound bus, so no bist port register drives a macro pin.
  logic [1:0] bist_row_load;
  logic [1:0] bist_row_valid;
  logic [1:0][1:0] bist_row_slot;
  logic [1:0] bist_row_write;
  logic [1:0] bist_row_clk;
  logic bist_stage_valid;
  logic [BufferAddrBits-1:0] bist_stage_addr;
  logic [WordBits-1:0] bist_stage_data;
  logic bist_stage_clk;

  for (genvar row = 0; row < 2; row++) begin : gen_bist_row
    assign bist_row_load[row] = bist_valid && (bist_macro[2] == 1'(row));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bist_row_valid[row] <= 1'b0;
      end else begin
        bist_row_valid[row] <= bist_row_load[row];
      end
    end

    kampar_clock_gate u_gate (
      .clk(clk),
      .enable(bist_row_load[row]),
      .test_enable(scan_en),
      .gated_clk(bist_row_clk[row])
    );

    always_ff @(posedge bist_row_clk[row]) begin
      bist_row_slot[row] <= bist_macro[1:0];
      bist_row_write[row] <= bist_write;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_stage_valid <= 1'b0;
    end else begin
      bist_stage_valid <= bist_valid;
    end
  end

  kampar_clock_gate u_bist_stage_gate (
    .clk(clk),
    .enable(bist_valid),
    .test_enable(scan_en),
    .gated_clk(bist_stage_clk)
  );

  always_ff @(posedge bist_stage_clk) begin
    bist_stage_addr <= bist_addr;
    bist_stage_data <= bist_data;
  end

  // southbound bus, shared by phase: a LOAD beat for banks 2 and 3, the column-pass lanes
  // of engines 0 and 1, and bist requests
  logic [WordBits-1:0] south_merge;
  logic [BufferAddrBits-1:0] south_merge_addr;
  logic [WordBits-1:0] south_data;
  logic [BufferAddrBits-1:0] south_addr;
  logic [2*PixelBits-1:0] north_lanes;

  // a LOAD pixel holds only its edge flag and orientation, so a beat crosses as one word
  function automatic logic [WordBits/2-1:0] load_pack(input logic [WordBits-1:0] word);
    for (int pixel = 0; pixel < LanesPerWord; pixel++) begin
      load_pack[8*pixel +: 8] = {word[PixelBits*pixel+15], 1'b0, word[PixelBits*pixel +: 6]};
    end
  endfunction

  function automatic logic [WordBits-1:0] load_unpack(input logic [WordBits/2-1:0] half);
    for (int pixel = 0; pixel < LanesPerWord; pixel++) begin
      load_unpack[PixelBits*pixel +: PixelBits] = {half[8*pixel+7], 9'd0, half[8*pixel +: 6]};
    end
  endfunction

  assign south_merge = ({WordBits{ingest_valid}} & {load_pack(ingest_odd_data), load_pack(ingest_even_data)})
      | ({WordBits{column_write}} & {{(WordBits-2*PixelBits){1'b0}}, write_head_data[1][PixelBits +: PixelBits],
          write_head_data[0][0 +: PixelBits]})
      | ({WordBits{bist_stage_valid}} & bist_stage_data);

  assign south_merge_addr = ({BufferAddrBits{ingest_valid}} & ingest_addr)
      | ({BufferAddrBits{bist_stage_valid}} & bist_stage_addr);

  // the south row takes these words from the bus alone
  kampar_keep_buffer #(
    .Width(WordBits)
  ) u_south_data_keep (
    .data_in(south_merge),
    .data_out(south_data)
  );

  kampar_keep_buffer #(
    .Width(BufferAddrBits)
  ) u_south_addr_keep (
    .data_in(south_merge_addr),
    .data_out(south_addr)
  );

  // northbound, column-pass lanes of engines 2 and 3
  assign north_lanes = {write_head_data[3][3*PixelBits +: PixelBits], write_head_data[2][2*PixelBits +: PixelBits]};

  // write word of each row and parity, by phase; a row-pass write takes its own engine's word
  logic [1:0] row_load;
  logic [1:0][1:0][WordBits-1:0] load_word;
  logic [1:0][WordBits-1:0] bist_word;
  logic [1:0][WordBits-1:0] column_word;
  logic [1:0][1:0][WordBits-1:0] row_data;

  assign load_word[0][0] = ingest_even_data;
  assign load_word[0][1] = ingest_odd_data;
  assign load_word[1][0] = load_unpack(south_data[WordBits/2-1:0]);
  assign load_word[1][1] = load_unpack(south_data[WordBits-1:WordBits/2]);

  assign bist_word[0] = bist_stage_data;
  assign bist_word[1] = south_data;

  assign column_word[0] = {north_lanes, write_head_data[1][PixelBits +: PixelBits], write_head_data[0][0 +: PixelBits]};
  assign column_word[1] = {write_head_data[3][3*PixelBits +: PixelBits], write_head_data[2][2*PixelBits +: PixelBits],
      south_data[2*PixelBits-1:0]};

  for (genvar row = 0; row < 2; row++) begin : gen_row_data
    assign row_load[row] = ingest_valid && (ingest_bank[1] == 1'(row));

    for (genvar parity = 0; parity < 2; parity++) begin : gen_parity
      assign row_data[row][parity] = row_load[row] ? load_word[row][parity]
          : bist_row_valid[row] ? bist_word[row]
          : column_word[row];
    end
  end

  // gate-level runs start from random state, so the checks wait for the first reset.
  // the assertions are the flag's only load, so synthesis drops it with them
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_applied <= 1'b1;
    end
  end

  // macro pins
  logic [BufferMacros-1:0] ingest_hit;
  logic [BufferMacros-1:0] bist_hit;
  logic [BufferMacros-1:0] packer_hit;
  logic [BufferMacros-1:0] write_hit;
  logic [BufferMacros-1:0] read_hit;
  logic [BufferAddrBits-1:0] packer_macro_addr;

  assign packer_macro_addr = {packer_addr[11:7], packer_addr[4:1]};

  for (genvar macro = 0; macro < BufferMacros; macro++) begin : gen_macro
    localparam int Bank = macro / 2;
    localparam int Row = macro / 4;
    localparam logic Parity = 1'(macro % 2);

    logic [BufferAddrBits-1:0] write_macro_addr;
    logic [BufferAddrBits-1:0] read_macro_addr;

    // in the column pass every engine holds the same address, so each bank uses its own engine's head
    assign write_macro_addr = {write_head_addr[Bank][11:7], write_head_addr[Bank][4:1]};
    assign read_macro_addr = {read_head_addr[Bank][11:7], read_head_addr[Bank][4:1]};

    assign ingest_hit[macro] = ingest_valid && (ingest_bank == 2'(Bank));
    assign bist_hit[macro] = bist_row_valid[Row] && (bist_row_slot[Row] == 2'(macro % 4));
    assign packer_hit[macro] = packer_valid && ({packer_addr[6:5], packer_addr[0]} == 3'(macro));
    assign write_hit[macro] = (column_write && (column_write_macro == 3'(macro)))
        || (row_write[Bank] && (write_head_addr[Bank][0] == Parity));
    assign read_hit[macro] = (column_read_go && (column_read_macro == 3'(macro)))
        || (row_read[Bank] && (read_head_addr[Bank][0] == Parity));

    assign macro_enable[macro] = ingest_hit[macro] || bist_hit[macro] || packer_hit[macro]
        || write_hit[macro] || read_hit[macro];
    assign macro_write[macro] = ingest_hit[macro] || (bist_hit[macro] && bist_row_write[Row]) || write_hit[macro];

    assign macro_addr[macro] = ({BufferAddrBits{ingest_hit[macro]}} & (Row == 0 ? ingest_addr : south_addr))
        | ({BufferAddrBits{bist_hit[macro]}} & (Row == 0 ? bist_stage_addr : south_addr))
        | ({BufferAddrBits{packer_hit[macro]}} & packer_macro_addr)
        | ({BufferAddrBits{write_hit[macro]}} & write_macro_addr)
        | ({BufferAddrBits{read_hit[macro]}} & read_macro_addr);

    assign macro_din[macro] = row_write[Bank] ? write_head_data[Bank] : row_data[Row][Parity];

    assign read_column[macro] = read_hit[macro] && !row_pass;
    assign read_row[macro] = read_hit[macro] && row_pass;
    assign read_packer[macro] = packer_hit[macro];
    assign read_bist[macro] = bist_hit[macro] && !bist_row_write[Row];

    logic [4:0] access;

    assign access = {ingest_hit[macro], bist_hit[macro], packer_hit[macro], write_hit[macro], read_hit[macro]};

    one_access: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied)
      (access & (access - 1'b1)) == '0);
  end

  // request checks
  for (genvar engine = 0; engine < Banks; engine++) begin : gen_check
    column_read_merge: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied)
      !column_read || (read_head_addr[engine] == read_head_addr[0]));

    column_write_merge: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied)
      !column_write || (write_head_addr[engine] == write_head_addr[0]));

    column_lane: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied)
      !(wr_valid[engine] && !row_pass) || (wr_lanes[engine] == 4'(1 << engine)));

    row_lanes: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied)
      !(wr_valid[engine] && row_pass) || (wr_lanes[engine] == 4'hF));

    row_read_bank: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied)
      !(read_head_valid[engine] && row_pass) || (read_head_addr[engine][6:5] == 2'(engine)));

    row_write_bank: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied)
      !(write_head_valid[engine] && row_pass) || (write_head_addr[engine][6:5] == 2'(engine)));
  end

  one_south_source: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied)
    $onehot0({ingest_valid, column_write, bist_stage_valid}));

  packer_never_waits: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied)
    !packer_valid || (!(|read_head_valid) && !(|write_head_valid) && !ingest_valid && !(|bist_row_valid)));

endmodule
