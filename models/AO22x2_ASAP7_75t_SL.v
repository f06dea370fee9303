// the kit models its RVT cells only, and the SLVT cell has the same function
module AO22x2_ASAP7_75t_SL (
  output wire Y,
  input  wire A1,
  input  wire A2,
  input  wire B1,
  input  wire B2
);

  AO22x2_ASAP7_75t_R u_cell (
    .Y  (Y),
    .A1 (A1),
    .A2 (A2),
    .B1 (B1),
    .B2 (B2)
  );

endmodule
