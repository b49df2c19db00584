ECO 3, RTL: each end of the register port handshake cleared at once by its own reset pin and by the other pin only through a synchronizer on its own clock

--- a/rtl/azdec_reg_port.v
+++ b/rtl/azdec_reg_port.v
@@ -29,27 +29,40 @@
     // Resets
     // ------------------------------------------------------------------------
 
-    // Either reset pin clears both ends of the handshake, so each domain
-    // synchronizes the pair. Assertion is asynchronous on both sides, so no
-    // toggle can change on one side while the other is held.
+    // Each end of the handshake is cleared at once by its own domain's pin,
+    // and by the other pin only once that pin's assertion, as well as its
+    // release, has passed a two-flop synchronizer on its own clock. So
+    // neither pin changes a flop of the other domain between that domain's
+    // clock edges. In test mode both ends are out of reset while both pins
+    // are high, whatever their synchronizers hold.
     wire both_rst_n = rst_reg_n & rst_core_n;
     wire front_rst_n;
     wire back_rst_n;
 
-    azdec_reset_sync u_front_rst_sync (
-        .clk       (clk_reg),
-        .rst_n_in  (both_rst_n),
-        .scan_mode (scan_mode),
-        .rst_n_out (front_rst_n)
+    azdec_end_reset_sync u_front_rst_sync (
+        .clk         (clk_reg),
+        .rst_n_in    (rst_reg_n),
+        .other_rst_n (rst_core_n),
+        .test_rst_n  (both_rst_n),
+        .scan_mode   (scan_mode),
+        .rst_n_out   (front_rst_n)
     );
 
-    azdec_reset_sync u_back_rst_sync (
-        .clk       (clk_core),
-        .rst_n_in  (both_rst_n),
-        .scan_mode (scan_mode),
-        .rst_n_out (back_rst_n)
+    azdec_end_reset_sync u_back_rst_sync (
+        .clk         (clk_core),
+        .rst_n_in    (rst_core_n),
+        .other_rst_n (rst_reg_n),
+        .test_rst_n  (both_rst_n),
+        .scan_mode   (scan_mode),
+        .rst_n_out   (back_rst_n)
     );
 
+    // The two toggles and the held read data, which the other domain
+    // samples, are cleared only once both ends are held in reset. Either
+    // end's release ends this reset. The other end is then still held, so
+    // none of these flops has a next state other than its own value.
+    wire toggle_rst_n = front_rst_n | back_rst_n;
+
     // ------------------------------------------------------------------------
     // Front end (clk_reg)
     // ------------------------------------------------------------------------
@@ -73,8 +86,10 @@
 
     // The held bus follows the pins until the request is sampled high and
     // then stays frozen until the request is lowered after the acknowledge.
+    // It is frozen too while the front end is in reset, since the core end
+    // may still perform an access in flight until rst_reg_n has reached it.
     always @(posedge clk_reg) begin
-        if (!request) begin
+        if (!request && front_rst_n) begin
             held_we    <= reg_we;
             held_addr  <= reg_addr;
             held_wdata <= reg_wdata;
@@ -88,14 +103,12 @@
             request        <= 1'b0;
             in_flight      <= 1'b0;
             acknowledge    <= 1'b0;
-            request_toggle <= 1'b0;
             read_data      <= 32'd0;
         end else begin
             request <= reg_req;
 
             if (launch) begin
-                request_toggle <= ~request_toggle;
-                in_flight      <= 1'b1;
+                in_flight <= 1'b1;
             end else if (in_flight && return_event) begin
                 in_flight <= 1'b0;
             end
@@ -109,6 +122,14 @@
         end
     end
 
+    always @(posedge clk_reg or negedge toggle_rst_n) begin
+        if (!toggle_rst_n) begin
+            request_toggle <= 1'b0;
+        end else if (launch) begin
+            request_toggle <= ~request_toggle;
+        end
+    end
+
     assign reg_ack   = acknowledge;
     assign reg_rdata = read_data;
 
@@ -159,18 +180,21 @@
             request_delay_2 <= 1'b0;
             access_strobe   <= 1'b0;
             access_done     <= 1'b0;
-            return_toggle   <= 1'b0;
-            held_rdata      <= 32'd0;
         end else begin
             request_delay_1 <= request_synced;
             request_delay_2 <= request_delay_1;
             access_strobe   <= request_delay_1 ^ request_delay_2;
             access_done     <= access_strobe;
+        end
+    end
 
-            if (access_done) begin
-                held_rdata    <= access_rdata;
-                return_toggle <= ~return_toggle;
-            end
+    always @(posedge clk_core or negedge toggle_rst_n) begin
+        if (!toggle_rst_n) begin
+            return_toggle <= 1'b0;
+            held_rdata    <= 32'd0;
+        end else if (access_done) begin
+            held_rdata    <= access_rdata;
+            return_toggle <= ~return_toggle;
         end
     end
 
@@ -181,4 +205,34 @@
 
 endmodule
 
+// ----------------------------------------------------------------------------
+// Reset synchronizer of one end of the handshake
+// ----------------------------------------------------------------------------
+
+// The own pin clears both stages at once. The other pin passes both stages
+// as data, so its assertion and its release reach the output at the second
+// rising edge of clk. The test-mode bypass is an OR, as in azdec_reset_sync.
+module azdec_end_reset_sync (
+    input  wire clk,
+    input  wire rst_n_in,
+    input  wire other_rst_n,
+    input  wire test_rst_n,
+    input  wire scan_mode,
+    output wire rst_n_out
+);
+
+    reg [1:0] stage;
+
+    always @(posedge clk or negedge rst_n_in) begin
+        if (!rst_n_in) begin
+            stage <= 2'b00;
+        end else begin
+            stage <= {stage[0], other_rst_n};
+        end
+    end
+
+    assign rst_n_out = stage[1] | (scan_mode & test_rst_n);
+
+endmodule
+
 `default_nettype wire
