--- a/rtl/brora_pkg.sv
+++ b/rtl/brora_pkg.sv
@@ -10,7 +10,7 @@
   // revision register: the base field changes with the base layers, the
   // metal field with a metal-only change
   localparam logic [7:0] BASE_REVISION = 8'd1;
-  localparam logic [3:0] METAL_REVISION = 4'd0;
+  localparam logic [3:0] METAL_REVISION = 4'd1;
 
   // stream
   localparam int LANES = 8;
--- a/tb/brora_dpd_tb.sv
+++ b/tb/brora_dpd_tb.sv
@@ -26,7 +26,7 @@
   localparam logic [11:0] A_FIT = 12'h300;
 
-  // base 1, metal 0
-  localparam logic [31:0] REVISION = 32'h0000_0100;
+  // base 1, metal 1
+  localparam logic [31:0] REVISION = 32'h0000_0101;
 
   localparam logic [1:0] OKAY = 2'd0;
   localparam logic [1:0] SLVERR = 2'd2;
