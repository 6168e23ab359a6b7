module kampar_ingest
  import kampar_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // edge stream
  input  logic                      edge_valid,
  output logic                      edge_ready,
  input  logic [WordBits-1:0]       edge_data,
  input  logic                      edge_last,

  // sequencer
  input  logic                      start_allowed,
  output logic                      loading,
  output logic                      window_start,
  output logic                      load_done,
  output logic                      last_early,
  output logic                      last_missing,

  // buffer write, both macros of one bank
  output logic                      write_valid,
  output logic [1:0]                write_bank,
  output logic [BufferAddrBits-1:0] write_addr,
  output logic [WordBits-1:0]       write_even_data,
  output logic [WordBits-1:0]       write_odd_data
);

  localparam int BeatBits = $clog2(EdgeBeats);

  logic beat_accept;
  logic last_beat;
  logic loading_next;
  logic [BeatBits-1:0] beat_count;
  logic [BeatBits-1:0] write_beat;
  logic [WordBits-1:0] beat_data;
  logic beat_clk;

  assign beat_accept = edge_valid && edge_ready;
  assign last_beat = (beat_count == BeatBits'(EdgeBeats - 1));

  // the beat count alone ends the load
  assign loading_next = beat_accept ? !last_beat : loading;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_ready <= 1'b0;
      loading <= 1'b0;
      beat_count <= '0;
      window_start <= 1'b0;
      load_done <= 1'b0;
      last_early <= 1'b0;
      last_missing <= 1'b0;
    end else begin
      edge_ready <= loading_next || (!loading && !beat_accept && start_allowed);
      loading <= loading_next;
      window_start <= beat_accept && !loading;
      load_done <= beat_accept && last_beat;
      if (beat_accept) begin
        beat_count <= beat_count + 1'b1;
        last_early <= (loading && last_early) || (edge_last && !last_beat);
        last_missing <= last_beat && !edge_last;
      end
    end
  end

  // beat register, written to the buffer in the next cycle
  kampar_clock_gate u_beat_gate (
    .clk(clk),
    .enable(beat_accept),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= edge_data;
    write_beat <= beat_count;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= beat_accept;
    end
  end

  // beat k is row k / 16, words 2 (k % 16) and 2 (k % 16) + 1
  assign write_bank = write_beat[5:4];
  assign write_addr = {write_beat[10:6], write_beat[3:0]};

  // pixel after load: edge flag in bit 15, orientation in bits 5:0
  for (genvar pixel = 0; pixel < LanesPerWord; pixel++) begin : gen_pixel
    assign write_even_data[PixelBits*pixel +: PixelBits] =
        {beat_data[8*pixel+7], 9'd0, beat_data[8*pixel +: 6]};
    assign write_odd_data[PixelBits*pixel +: PixelBits] =
        {beat_data[8*(pixel+4)+7], 9'd0, beat_data[8*(pixel+4) +: 6]};
  end

endmodule
