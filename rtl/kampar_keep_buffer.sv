module kampar_keep_buffer #(
  parameter int Width = 1
) (
  input  logic [Width-1:0] data_in,
  output logic [Width-1:0] data_out
);

  // A kit buffer on every bit stops abc from mapping logic across the net. The
  // floorplan's remove_buffers takes the buffers out again before placement.
  for (genvar index = 0; index < Width; index++) begin : gen_bit
    sg13g2_buf_1 u_buffer (
      .A(data_in[index]),
      .X(data_out[index])
    );
  end

endmodule
