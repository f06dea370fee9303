// the kit models its RVT cells only, and the SLVT cell has the same function
module OR2x2_ASAP7_75t_SL (
  output wire Y,
  input  wire A,
  input  wire B
);

  OR2x2_ASAP7_75t_R u_cell (
    .Y (Y),
    .A (A),
    .B (B)
  );

endmodule
