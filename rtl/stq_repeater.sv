// Feedthrough repeater on a kit buffer.
module stq_repeater (
  input  logic in,
  output logic out
);

  sg13g2_buf_8 u_buffer (
    .A (in),
    .X (out)
  );

endmodule
