--- a/rtl/azdec_regs.v
+++ b/rtl/azdec_regs.v
@@ -50,6 +50,7 @@
     localparam [7:0] ADDR_K0          = 8'h04;
     localparam [7:0] ADDR_K1          = 8'h05;
     localparam [7:0] ADDR_K2          = 8'h06;
+    localparam [7:0] ADDR_SHORT_COUNT = 8'h07;
     localparam [7:0] ADDR_T_START     = 8'h08;
     localparam [7:0] ADDR_DT          = 8'h09;
     localparam [7:0] ADDR_T_OUT_START = 8'h0A;
@@ -58,6 +59,7 @@
 
     localparam [31:0] ID_VALUE        = 32'h415A4401;
     localparam [31:0] ID_VALUE_2      = 32'h415A4402;
+    localparam [31:0] ID_VALUE_3      = 32'h415A4403;
     localparam [9:0]  STRIP_LEN_RESET = 10'd512;
 
     wire write = access & access_we;
@@ -272,6 +274,27 @@
     end
 
     // ------------------------------------------------------------------------
+    // Short-line count
+    // ------------------------------------------------------------------------
+
+    // Same rules as SAT_COUNT: a clearing write in the cycle of an event
+    // leaves a count of one, and STATUS bit 9 is cleared on its own.
+    reg  [7:0] short_count;
+
+    wire short_count_clear = write && (access_addr == ADDR_SHORT_COUNT);
+    wire short_count_full  = (short_count == 8'hff);
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            short_count <= 8'd0;
+        end else if (short_count_clear) begin
+            short_count <= {7'd0, evt_short_line};
+        end else if (evt_short_line && !short_count_full) begin
+            short_count <= short_count + 8'd1;
+        end
+    end
+
+    // ------------------------------------------------------------------------
     // Read data
     // ------------------------------------------------------------------------
 
@@ -303,8 +326,8 @@
 
     // The released read-data mux and its enable stay a net of their own.
     // Behind it only the bits that differ from the released map are chosen
-    // (version field, STATUS bit 13, SAT_COUNT in bits 15:0, where the
-    // released map reads 0), so that the layout's ECO adds only this level.
+    // (version field, STATUS bit 13, SAT_COUNT in bits 15:0 and SHORT_COUNT
+    // in bits 7:0, where the released map reads 0).
     (* keep *)
     wire [31:0] rdata_released = access ? read_value : rdata_q;
 
@@ -313,7 +336,7 @@
     always @(*) begin
         rdata_next = rdata_released;
         if (access && (access_addr == ADDR_ID)) begin
-            rdata_next[1:0] = ID_VALUE_2[1:0];
+            rdata_next[1:0] = ID_VALUE_3[1:0];
         end
         if (access && (access_addr == ADDR_STATUS)) begin
             rdata_next[13] = saturated;
@@ -321,6 +344,9 @@
         if (access && (access_addr == ADDR_SAT_COUNT)) begin
             rdata_next[15:0] = sat_count;
         end
+        if (access && (access_addr == ADDR_SHORT_COUNT)) begin
+            rdata_next[7:0] = short_count;
+        end
     end
 
     always @(posedge clk or negedge rst_n) begin
