ECO 1, reset bench: the identifier reads version 2

--- a/tb/azdec_reset_tb.sv
+++ b/tb/azdec_reset_tb.sv
@@ -59,7 +59,7 @@
   localparam logic [7:0]  ADDR_STATUS    = 8'h02;
   localparam logic [7:0]  ADDR_STRIP_LEN = 8'h0B;
   localparam logic [7:0]  ADDR_BANK      = 8'h0C;
-  localparam logic [31:0] ID_VALUE       = 32'h415A4401;
+  localparam logic [31:0] ID_VALUE       = 32'h415A4402;
 
   // Registers that hold state, in the order of the map
   localparam int MAP_COUNT = 41;
