module kampar_output_packer
  import kampar_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // sequencer
  input  logic                drain_start,
  output logic                drain_end,

  // buffer reads
  output logic                read_valid,
  output logic [AddrBits-1:0] read_addr,
  input  logic                read_data_valid,
  input  logic [WordBits-1:0] read_data,

  // distance stream
  output logic                dist_valid,
  input  logic                dist_ready,
  output logic [WordBits-1:0] dist_data,
  output logic                dist_last
);

  // a read holds its entry from issue until its word moves to the output register four
  // edges later, so five entries keep one read per cycle.
  localparam int FifoEntries = 5;
  localparam int IndexBits = 3;
  localparam int CreditBits = 3;

  logic draining;
  logic issue;
  logic [CreditBits-1:0] credits;
  logic [AddrBits-1:0] issue_count;
  logic [AddrBits-1:0] beat_count;
  logic [IndexBits-1:0] write_index;
  logic [IndexBits-1:0] read_index;
  logic [IndexBits:0] fifo_count;
  logic [FifoEntries-1:0][WordBits-1:0] fifo_data;
  logic [FifoEntries-1:0] entry_clk;
  logic output_load;
  logic output_clk;
  logic beat_accept;

  // read issue in raster order, one word per credit
  assign issue = draining && (credits != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= 1'b0;
      issue_count <= '0;
      credits <= CreditBits'(FifoEntries);
      read_valid <= 1'b0;
      read_addr <= '0;
    end else begin
      read_valid <= issue;
      if (issue) begin
        read_addr <= issue_count;
        issue_count <= issue_count + 1'b1;
      end
      if (drain_start) begin
        draining <= 1'b1;
      end else if (issue && (issue_count == AddrBits'(DistBeats - 1))) begin
        draining <= 1'b0;
      end
      credits <= credits - CreditBits'(issue) + CreditBits'(output_load);
    end
  end

  // output fifo
  assign output_load = (fifo_count != '0) && (!dist_valid || dist_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      fifo_count <= '0;
    end else begin
      if (read_data_valid) begin
        write_index <= (write_index == IndexBits'(FifoEntries - 1)) ? '0 : write_index + 1'b1;
      end
      if (output_load) begin
        read_index <= (read_index == IndexBits'(FifoEntries - 1)) ? '0 : read_index + 1'b1;
      end
      fifo_count <= fifo_count + (IndexBits+1)'(read_data_valid) - (IndexBits+1)'(output_load);
    end
  end

  for (genvar entry = 0; entry < FifoEntries; entry++) begin : gen_entry
    kampar_clock_gate u_gate (
      .clk(clk),
      .enable(read_data_valid && (write_index == IndexBits'(entry))),
      .test_enable(scan_en),
      .gated_clk(entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      fifo_data[entry] <= read_data;
    end
  end

  // distance stream register
  kampar_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      dist_data <= '0;
    end else begin
      dist_data <= fifo_data[read_index];
    end
  end

  assign beat_accept = dist_valid && dist_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dist_valid <= 1'b0;
      dist_last <= 1'b0;
      beat_count <= '0;
    end else begin
      if (output_load) begin
        dist_valid <= 1'b1;
        dist_last <= (beat_count == AddrBits'(DistBeats - 1));
        beat_count <= beat_count + 1'b1;
      end else if (beat_accept) begin
        dist_valid <= 1'b0;
        dist_last <= 1'b0;
      end
    end
  end

  assign drain_end = beat_accept && dist_last;

  // gate-level runs start from random state, so the checks wait for the first reset.
  // the assertions are the flag's only load, so synthesis drops it with them
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_applied <= 1'b1;
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied)
    !read_data_valid || (fifo_count < (IndexBits+1)'(FifoEntries)) || output_load);

endmodule
