// Stand-in for the kit's buffer, which kampar_keep_buffer places on every bit.
module sg13g2_buf_1 (
  output logic X,
  input  logic A
);

  assign X = A;

endmodule
