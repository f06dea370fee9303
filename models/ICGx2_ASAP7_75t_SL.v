// the kit's model latches the enable in a primitive fed by delayed pins,
// which only its timing checks drive and which Verilator leaves floating
module ICGx2_ASAP7_75t_SL (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
