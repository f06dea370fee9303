// a write replaces the word, where the kit's model ORs it in. rd_out is
// unknown after a cycle without ce_in, and an unknown enable or address
// corrupts the array and the output.
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];
  integer i;

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 128'bx;
    end else if (ce_in === 1'b1 && we_in !== 1'bx && ^addr_in !== 1'bx) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      for (i = 0; i < 256; i = i + 1) begin
        mem[i] <= 128'bx;
      end
      rd_out <= 128'bx;
    end
  end

endmodule
