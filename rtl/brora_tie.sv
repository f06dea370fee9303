module brora_tie #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  // one kit tie cell per bit, so that a metal change can move the bit onto
  // the tie of the other value placed beside it
  if (VALUE) begin : gen_high
    TIEHIx1_ASAP7_75t_R u_cell (
      .H (value)
    );
  end else begin : gen_low
    TIELOx1_ASAP7_75t_R u_cell (
      .L (value)
    );
  end

endmodule
