// port shells of the kit cells behind the wrappers, for lint only
module ICGx2_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  assign GCLK = CLK & (ENA | SE);
endmodule

module AO22x2_ASAP7_75t_SL (input A1, input A2, input B1, input B2, output Y);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module OR2x2_ASAP7_75t_SL (input A, input B, output Y);
  assign Y = A | B;
endmodule

module TIEHIx1_ASAP7_75t_R (output H);
  assign H = 1'b1;
endmodule

module TIELOx1_ASAP7_75t_R (output L);
  assign L = 1'b0;
endmodule

// two-clock macro, ports as the project's macro view gives them
module fakeregfile_128x64 (
  input         wclk,
  input         wen_in,
  input  [6:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in,
  input         rclk,
  input         ren_in,
  input  [6:0]  raddr_in,
  output [63:0] rdata_out
);
  assign rdata_out = {64{ren_in & wen_in & rclk & wclk}} & wdata_in & wmask_in
                   & {{57{1'b0}}, waddr_in ^ raddr_in};
endmodule
