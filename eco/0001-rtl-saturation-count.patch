ECO 1, RTL: output saturation flag, SAT_COUNT, STATUS bit 13 and ID version 2

--- a/rtl/azdec.v
+++ b/rtl/azdec.v
@@ -98,6 +98,7 @@
     wire         evt_long_line;
     wire         evt_dropped;
     wire         advance;
+    wire         saturated_transfer;
     wire         commit;
     wire [31:0]  k0;
     wire [31:0]  k1;
@@ -127,6 +128,7 @@
         .evt_long_line  (evt_long_line),
         .evt_dropped    (evt_dropped),
         .advance        (advance),
+        .saturated_transfer (saturated_transfer),
         .commit         (commit),
         .k0             (k0),
         .k1             (k1),
@@ -563,7 +565,8 @@
         .m_axis_tvalid  (m_axis_tvalid),
         .m_axis_tready  (m_axis_tready),
         .m_axis_tlast   (m_axis_tlast),
-        .m_axis_tuser   (m_axis_tuser)
+        .m_axis_tuser   (m_axis_tuser),
+        .saturated_transfer (saturated_transfer)
     );
 
 endmodule
--- a/rtl/azdec_out.v
+++ b/rtl/azdec_out.v
@@ -23,7 +23,9 @@
     output reg         m_axis_tvalid,
     input  wire        m_axis_tready,
     output reg         m_axis_tlast,
-    output reg         m_axis_tuser
+    output reg         m_axis_tuser,
+
+    output reg         saturated_transfer
 );
 
     // ------------------------------------------------------------------------
@@ -31,6 +33,7 @@
     // ------------------------------------------------------------------------
 
     reg  [63:0] result;
+    reg  [3:0]  clipped;
     reg  [19:0] rounded;
     integer     lane;
     integer     part;
@@ -45,12 +48,14 @@
                     rounded = {in_imag[19 * lane + 18], in_imag[19 * lane +: 19]}
                             + {19'd0, in_imag_half[lane] & (in_imag_sticky[lane] | in_imag[19 * lane])};
                 end
+                clipped[2 * lane + part] = 1'b1;
                 if (!rounded[19] && (rounded[18:15] != 4'b0000)) begin
                     result[32 * lane + 16 * part +: 16] = 16'h7fff;
                 end else if (rounded[19] && (rounded[18:15] != 4'b1111)) begin
                     result[32 * lane + 16 * part +: 16] = 16'h8000;
                 end else begin
                     result[32 * lane + 16 * part +: 16] = rounded[15:0];
+                    clipped[2 * lane + part] = 1'b0;
                 end
             end
         end
@@ -132,6 +137,58 @@
         end
     end
 
+    // ------------------------------------------------------------------------
+    // Saturation flag of each beat
+    // ------------------------------------------------------------------------
+
+    // The flag travels beside its beat in registers of its own, so that the
+    // beat's registers keep their names and contents.
+    wire       beat_saturated = |clipped;
+    reg  [2:0] entry_saturated;
+    reg        head_saturated;
+
+    wire       head_entry_saturated = (read_pointer == 2'd2) ? entry_saturated[2] :
+                                      (read_pointer == 2'd1) ? entry_saturated[1] : entry_saturated[0];
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            entry_saturated <= 3'd0;
+        end else if (entry_write) begin
+            if (write_pointer == 2'd0) begin
+                entry_saturated[0] <= beat_saturated;
+            end
+            if (write_pointer == 2'd1) begin
+                entry_saturated[1] <= beat_saturated;
+            end
+            if (write_pointer == 2'd2) begin
+                entry_saturated[2] <= beat_saturated;
+            end
+        end
+    end
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            head_saturated <= 1'b0;
+        end else if (take) begin
+            if (waiting_any) begin
+                head_saturated <= head_entry_saturated;
+            end else if (push) begin
+                head_saturated <= beat_saturated;
+            end else begin
+                head_saturated <= 1'b0;
+            end
+        end
+    end
+
+    // A transfer of a saturated beat, one cycle later
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            saturated_transfer <= 1'b0;
+        end else begin
+            saturated_transfer <= m_axis_tvalid & m_axis_tready & head_saturated;
+        end
+    end
+
     // ------------------------------------------------------------------------
     // Output register
     // ------------------------------------------------------------------------
--- a/rtl/azdec_regs.v
+++ b/rtl/azdec_regs.v
@@ -22,6 +22,7 @@
     input  wire         evt_long_line,
     input  wire         evt_dropped,
     input  wire         advance,
+    input  wire         saturated_transfer,
 
     output wire         commit,
     output wire [31:0]  k0,
@@ -45,6 +46,7 @@
     localparam [7:0] ADDR_ID          = 8'h00;
     localparam [7:0] ADDR_CONTROL     = 8'h01;
     localparam [7:0] ADDR_STATUS      = 8'h02;
+    localparam [7:0] ADDR_SAT_COUNT   = 8'h03;
     localparam [7:0] ADDR_K0          = 8'h04;
     localparam [7:0] ADDR_K1          = 8'h05;
     localparam [7:0] ADDR_K2          = 8'h06;
@@ -55,6 +57,7 @@
     localparam [7:0] ADDR_BANK        = 8'h0C;
 
     localparam [31:0] ID_VALUE        = 32'h415A4401;
+    localparam [31:0] ID_VALUE_2      = 32'h415A4402;
     localparam [9:0]  STRIP_LEN_RESET = 10'd512;
 
     wire write = access & access_we;
@@ -238,6 +241,37 @@
                                armed};
 
     // ------------------------------------------------------------------------
+    // Saturation count and status
+    // ------------------------------------------------------------------------
+
+    // A clearing write and a count in the same cycle leave a count of one,
+    // and the sticky bit stays set, as the other sticky bits do.
+    reg        saturated;
+    reg [15:0] sat_count;
+
+    wire saturated_clear = write && (access_addr == ADDR_STATUS) && access_wdata[13];
+    wire sat_count_clear = write && (access_addr == ADDR_SAT_COUNT);
+    wire sat_count_full  = (sat_count == 16'hffff);
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            saturated <= 1'b0;
+        end else begin
+            saturated <= (saturated & ~saturated_clear) | saturated_transfer;
+        end
+    end
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            sat_count <= 16'd0;
+        end else if (sat_count_clear) begin
+            sat_count <= {15'd0, saturated_transfer};
+        end else if (saturated_transfer && !sat_count_full) begin
+            sat_count <= sat_count + 16'd1;
+        end
+    end
+
+    // ------------------------------------------------------------------------
     // Read data
     // ------------------------------------------------------------------------
 
@@ -267,11 +301,33 @@
         endcase
     end
 
+    // The released read-data mux and its enable stay a net of their own.
+    // Behind it only the bits that differ from the released map are chosen
+    // (version field, STATUS bit 13, SAT_COUNT in bits 15:0, where the
+    // released map reads 0), so that the layout's ECO adds only this level.
+    (* keep *)
+    wire [31:0] rdata_released = access ? read_value : rdata_q;
+
+    reg  [31:0] rdata_next;
+
+    always @(*) begin
+        rdata_next = rdata_released;
+        if (access && (access_addr == ADDR_ID)) begin
+            rdata_next[1:0] = ID_VALUE_2[1:0];
+        end
+        if (access && (access_addr == ADDR_STATUS)) begin
+            rdata_next[13] = saturated;
+        end
+        if (access && (access_addr == ADDR_SAT_COUNT)) begin
+            rdata_next[15:0] = sat_count;
+        end
+    end
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             rdata_q <= 32'd0;
-        end else if (access) begin
-            rdata_q <= read_value;
+        end else begin
+            rdata_q <= rdata_next;
         end
     end
 
