(* keep_hierarchy *)
module kampar_keep_buffer #(
  parameter int Width = 1
) (
  input  logic [Width-1:0] data_in,
  output logic [Width-1:0] data_out
);

  assign data_out = data_in;

endmodule
