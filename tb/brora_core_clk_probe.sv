// bound onto the design's core_clk net for the clock switch check. The file
// stays out of the bench's file list, because the sign-off bench may see the
// design's ports only.
module brora_core_clk_probe (
  input logic clock
);

  initial brora_dpd_tb.core_probe_built = 1;

  always @(clock) brora_dpd_tb.core_clk_edge(clock);

endmodule

bind brora_dpd brora_core_clk_probe u_core_clk_probe (.clock(core_clk));
