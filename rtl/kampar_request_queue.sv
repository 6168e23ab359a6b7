module kampar_request_queue
  import kampar_pkg::*;
#(
  parameter int Width = AddrBits
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [Width-1:0] push_data,
  output logic             ready,
  output logic             head_valid,
  output logic [Width-1:0] head_data,
  input  logic             pop,
  output logic             empty
);

  localparam int Capacity = 1 + SkidEntries;

  logic [1:0] skid_count;
  logic [1:0] read_index;
  logic [1:0] write_index;
  logic [SkidEntries-1:0][Width-1:0] skid_data;
  logic [SkidEntries-1:0] skid_clk;
  logic head_clk;
  logic ready_delayed;

  logic head_free;
  logic skid_empty;
  logic skid_read;
  logic skid_write;
  logic head_load;
  logic [2:0] occupancy;
  logic [2:0] occupancy_next;
  logic [3:0] exposure;
  logic ready_next;

  // head is the request register, loaded straight from the port when the queue is empty
  assign head_free = !head_valid || pop;
  assign skid_empty = (skid_count == 2'd0);
  assign skid_read = head_free && !skid_empty;
  assign skid_write = push && !(head_free && skid_empty);
  assign head_load = head_free && (push || !skid_empty);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_count <= 2'd0;
      read_index <= 2'd0;
      write_index <= 2'd0;
    end else begin
      head_valid <= !head_free || !skid_empty || push;
      skid_count <= skid_count + 2'(skid_write) - 2'(skid_read);
      if (skid_read) begin
        read_index <= (read_index == 2'(SkidEntries - 1)) ? 2'd0 : read_index + 2'd1;
      end
      if (skid_write) begin
        write_index <= (write_index == 2'(SkidEntries - 1)) ? 2'd0 : write_index + 2'd1;
      end
    end
  end

  kampar_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= skid_empty ? push_data : skid_data[read_index];
  end

  // skid entries
  for (genvar entry = 0; entry < SkidEntries; entry++) begin : gen_skid
    kampar_clock_gate u_gate (
      .clk(clk),
      .enable(skid_write && (write_index == 2'(entry))),
      .test_enable(scan_en),
      .gated_clk(skid_clk[entry])
    );

    always_ff @(posedge skid_clk[entry]) begin
      skid_data[entry] <= push_data;
    end
  end

  // stop with lag
  // the engine registers ready and may launch once more on the edge after that, so up to
  // three requests can still arrive after ready falls. ready stays high only while the
  // queue has room for the current contents, the two requests already let through and one more.
  assign occupancy = 3'(head_valid) + 3'(skid_count);
  assign occupancy_next = occupancy + 3'(push) - 3'(pop);
  assign exposure = 4'(occupancy_next) + 4'(ready) + 4'(ready_delayed) + 4'd1;
  assign ready_next = (exposure <= 4'(Capacity));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      ready_delayed <= 1'b0;
    end else begin
      ready <= ready_next;
      ready_delayed <= ready;
    end
  end

  assign empty = !head_valid && skid_empty;

  // gate-level runs start from random state, so the checks wait for the first reset.
  // the assertions are the flag's only load, so synthesis drops it with them
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_applied <= 1'b1;
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied)
    !push || (occupancy < 3'(Capacity)) || pop);

  no_empty_pop: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied)
    !pop || head_valid);

endmodule
