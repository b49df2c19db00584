ECO 2, saturation bench: ID version 3, and a line ended early at each edge of a read and a clear

--- a/tb/azdec_saturation_tb.sv
+++ b/tb/azdec_saturation_tb.sv
@@ -28,10 +28,12 @@
   localparam logic [7:0]  ADDR_CONTROL   = 8'h01;
   localparam logic [7:0]  ADDR_STATUS    = 8'h02;
   localparam logic [7:0]  ADDR_SAT_COUNT = 8'h03;
+  localparam logic [7:0]  ADDR_SHORT_COUNT = 8'h07;
   localparam logic [7:0]  ADDR_STRIP_LEN = 8'h0B;
   localparam logic [7:0]  ADDR_TAP0      = 8'h10;
-  localparam logic [31:0] ID_VALUE       = 32'h415A4402;
+  localparam logic [31:0] ID_VALUE       = 32'h415A4403;
   localparam logic [31:0] BUSY           = 32'h0000_0002;
+  localparam logic [31:0] SHORT_LINE     = 32'h0000_0200;
   localparam logic [31:0] SATURATED      = 32'h0000_2000;
 
   // Bins of full scale through two taps of 0.75 at zero phase give 49,150
@@ -47,6 +49,14 @@
   localparam longint MIN_INPUT_BEATS = 262140;
   localparam int     SWEEP_EDGES     = 24;
 
+  // A one-beat line is filled with zeros for the rest of its 32 pairs, so
+  // line control is idle again well within this many clk_core cycles.
+  localparam int     LINE_GAP        = 3 * PAIRS / 2;
+
+  // Reads of STATUS that outlast BUSY, which may be high for 1,200 clk_core
+  // cycles after a commit
+  localparam int     BUSY_POLLS      = 100;
+
   // --------------------------------------------------------------------------
   // Clocks
   // --------------------------------------------------------------------------
@@ -156,22 +166,43 @@
   // Input stream
   // --------------------------------------------------------------------------
 
-  // One burst of full-scale lines, a beat in every cycle the block takes one
-  bit     streaming   = 1'b0;
-  longint input_beats = 0;
+  // One burst of full-scale lines, a beat in every cycle the block takes one,
+  // unless lines ended early are driven
+  bit     streaming     = 1'b0;
+  bit     lines_driving = 1'b0;
+  longint input_beats   = 0;
   bit     taken;
 
   always @(posedge clk_core) begin
     taken = rst_core_n && s_axis_tvalid && s_axis_tready === 1'b1;
     #DRIVE_DELAY;
-    if (taken) begin
-      input_beats++;
-      s_axis_tuser = 1'b0;
-      s_axis_tlast = input_beats % PAIRS == PAIRS - 1;
+    if (!lines_driving) begin
+      if (taken) begin
+        input_beats++;
+        s_axis_tuser = 1'b0;
+        s_axis_tlast = input_beats % PAIRS == PAIRS - 1;
+      end
+      s_axis_tvalid = streaming;
     end
-    s_axis_tvalid = streaming;
   end
 
+  // A beat with TLAST at pair 0 ends its line early. It is offered from the
+  // call on, which must follow a clk_core edge by the drive delay, and must
+  // be taken at the next edge.
+  longint lines_ended = 0;
+
+  task automatic end_line_early(input bit user);
+    s_axis_tdata  = FULL_SCALE;
+    s_axis_tuser  = user;
+    s_axis_tlast  = 1'b1;
+    s_axis_tvalid = 1'b1;
+    @(posedge clk_core);
+    if (s_axis_tready !== 1'b1) report("a beat that ends a line early is not taken at once");
+    lines_ended++;
+    #DRIVE_DELAY;
+    s_axis_tvalid = 1'b0;
+  endtask
+
   // --------------------------------------------------------------------------
   // Output stream
   // --------------------------------------------------------------------------
@@ -186,7 +217,7 @@
 
   always @(posedge clk_core) begin
     transfer = rst_core_n && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1;
-    if (transfer) begin
+    if (transfer && !lines_driving) begin
       if (m_axis_tdata !== FULL_SCALE || m_axis_tlast !== (out_pair == PAIRS - 1) ||
           m_axis_tuser !== (transfers == 0))
         report($sformatf("output beat %0d: data %016h last %b user %b, expected %016h last %b user %b",
@@ -358,6 +389,83 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Clear or read against one line ended early
+  // --------------------------------------------------------------------------
+
+  // The beat is taken at clk_core edge offset + 1 after the request, and the
+  // line is counted at the edge after it, while the access runs.
+  task automatic access_with_short_line(input int offset, input bit we, input logic [7:0] addr,
+                                        input logic [31:0] wdata, output logic [31:0] rdata);
+    repeat (LINE_GAP) @(posedge clk_core);
+    fork
+      access(we, addr, wdata, rdata);
+      begin
+        @(raised);
+        repeat (offset) @(posedge clk_core);
+        #DRIVE_DELAY;
+        end_line_early(1'b0);
+      end
+    join
+    repeat (LINE_GAP) @(posedge clk_core);
+  endtask
+
+  // As the sweep above: a line ended early at any edge is counted once, seen
+  // by the read or kept by the clear
+  int short_seen [2];
+  int short_kept [2];
+
+  task automatic short_sweep(input int which);
+    logic [31:0] rdata;
+    logic [31:0] base;
+    int          seen;
+    int          kept;
+    bit          count = which == 0;
+
+    for (int offset = 0; offset <= SWEEP_EDGES; offset++) begin
+      context_text = $sformatf("%s, line ended early at clk_core edge %0d after the request",
+                               count ? "SHORT_COUNT" : "SHORT_LINE", offset + 2);
+      if (count) begin
+        read(ADDR_SHORT_COUNT, base);
+        access_with_short_line(offset, 1'b0, ADDR_SHORT_COUNT, 32'd0, rdata);
+        seen = int'(rdata - base);
+        access_with_short_line(offset, 1'b1, ADDR_SHORT_COUNT, $urandom, rdata);
+        read(ADDR_SHORT_COUNT, rdata);
+        kept = int'(rdata);
+      end else begin
+        write(ADDR_STATUS, SHORT_LINE);
+        expect_read(ADDR_STATUS, SHORT_LINE, 32'd0, "SHORT_LINE after a clear at rest");
+        access_with_short_line(offset, 1'b0, ADDR_STATUS, 32'd0, rdata);
+        seen = int'(rdata[9]);
+        expect_read(ADDR_STATUS, SHORT_LINE, SHORT_LINE, "SHORT_LINE after a line ended early");
+        access_with_short_line(offset, 1'b1, ADDR_STATUS, SHORT_LINE, rdata);
+        read(ADDR_STATUS, rdata);
+        kept = int'(rdata[9]);
+      end
+      if (seen < 0 || seen > 1 || kept < 0 || kept > 1 || seen + kept != 1)
+        report($sformatf("the read saw %0d lines ended early and the clear kept %0d, expected one in all",
+                         seen, kept));
+      short_seen[which] += seen;
+      short_kept[which] += kept;
+    end
+    context_text = count ? "SHORT_COUNT sweep" : "SHORT_LINE sweep";
+    if (short_seen[which] == 0 || short_kept[which] == 0)
+      report($sformatf("the sweep does not span the access: %0d reads saw the line, %0d clears kept it",
+                       short_seen[which], short_kept[which]));
+  endtask
+
+  // Lines ended early with the line gap after each, then SHORT_COUNT must
+  // read want
+  task automatic short_lines_then(input int lines, input longint want, input string what);
+    for (int line = 0; line < lines; line++) begin
+      @(posedge clk_core);
+      #DRIVE_DELAY;
+      end_line_early(1'b0);
+      repeat (LINE_GAP) @(posedge clk_core);
+    end
+    expect_read(ADDR_SHORT_COUNT, 32'hFFFF_FFFF, 32'(want), what);
+  endtask
+
+  // --------------------------------------------------------------------------
   // Main sequence
   // --------------------------------------------------------------------------
 
@@ -398,6 +506,7 @@
     context_text = "after power-on";
     expect_read(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
     expect_read(ADDR_SAT_COUNT, 32'hFFFF_FFFF, 32'd0, "SAT_COUNT");
+    expect_read(ADDR_SHORT_COUNT, 32'hFFFF_FFFF, 32'd0, "SHORT_COUNT");
     expect_read(ADDR_STATUS, 32'hFFFF_FFFF, 32'd0, "STATUS");
 
     // Taps 0 and 1 of bank 0, zero phase, 64 bins
@@ -469,6 +578,54 @@
     $display("saturation bench: %0d input beats, %0d saturated output beats; sweeps of %0d clk_core edges, transfer seen by the read at %0d and kept by the clear at %0d (SAT_COUNT), %0d and %0d (SATURATED); %0.1f us simulated",
              input_beats, transfers, SWEEP_EDGES + 1, sweep_seen[0], sweep_kept[0], sweep_seen[1],
              sweep_kept[1], $realtime / 1000.0);
+
+    // One-beat lines of a burst of 64 bins. The output beats are not judged
+    // from here on, and m_axis_tready stays high.
+    context_text  = "lines ended early, set-up";
+    lines_driving = 1'b1;
+    allowed       = transfers + 64'd1000000;
+    write(ADDR_STRIP_LEN, 2 * PAIRS);
+    write(ADDR_CONTROL, 32'd1);
+    read(ADDR_STATUS, rdata);
+    for (int polls = 0; polls < BUSY_POLLS && (rdata & BUSY) != 0; polls++) read(ADDR_STATUS, rdata);
+    if ((rdata & BUSY) != 0) report($sformatf("BUSY still high after %0d reads", BUSY_POLLS));
+    @(posedge clk_core);
+    #DRIVE_DELAY;
+    end_line_early(1'b1);
+    repeat (LINE_GAP) @(posedge clk_core);
+    expect_read(ADDR_SHORT_COUNT, 32'hFFFF_FFFF, 32'd1, "SHORT_COUNT after the first line");
+    expect_read(ADDR_STATUS, SHORT_LINE, SHORT_LINE, "SHORT_LINE after the first line");
+
+    // A line ended early at each clk_core edge of a read and of a clear
+    short_sweep(0);
+    short_sweep(1);
+
+    // A write clears the count alone, a W1C of bit 9 the flag alone
+    context_text = "SHORT_COUNT and SHORT_LINE cleared apart";
+    write(ADDR_SHORT_COUNT, 32'hFFFF_FFFF);
+    short_lines_then(3, 3, "SHORT_COUNT after three lines ended early");
+    write(ADDR_STATUS, SHORT_LINE);
+    expect_read(ADDR_STATUS, SHORT_LINE, 32'd0, "SHORT_LINE after its W1C");
+    expect_read(ADDR_SHORT_COUNT, 32'hFFFF_FFFF, 32'd3, "SHORT_COUNT after a W1C of SHORT_LINE");
+    short_lines_then(1, 4, "SHORT_COUNT after a fourth line");
+    expect_read(ADDR_STATUS, SHORT_LINE, SHORT_LINE, "SHORT_LINE set again");
+    write(ADDR_SHORT_COUNT, $urandom);
+    expect_read(ADDR_SHORT_COUNT, 32'hFFFF_FFFF, 32'd0, "SHORT_COUNT after a write");
+    expect_read(ADDR_STATUS, SHORT_LINE, SHORT_LINE, "SHORT_LINE after a write of SHORT_COUNT");
+    short_lines_then(2, 2, "SHORT_COUNT counting again");
+
+    // A register port reset leaves both, a core reset clears both
+    context_text = "resets, SHORT_COUNT";
+    pulse_reset(1'b0);
+    expect_read(ADDR_SHORT_COUNT, 32'hFFFF_FFFF, 32'd2, "SHORT_COUNT after rst_reg_n");
+    expect_read(ADDR_STATUS, SHORT_LINE, SHORT_LINE, "SHORT_LINE after rst_reg_n");
+    pulse_reset(1'b1);
+    expect_read(ADDR_SHORT_COUNT, 32'hFFFF_FFFF, 32'd0, "SHORT_COUNT after rst_core_n");
+    expect_read(ADDR_STATUS, 32'hFFFF_FFFF, 32'd0, "STATUS after rst_core_n");
+
+    $display("saturation bench: %0d lines ended early; sweeps of %0d clk_core edges, line seen by the read at %0d and kept by the clear at %0d (SHORT_COUNT), %0d and %0d (SHORT_LINE); %0.1f us simulated",
+             lines_ended, SWEEP_EDGES + 1, short_seen[0], short_kept[0], short_seen[1], short_kept[1],
+             $realtime / 1000.0);
     finish_run();
   end
 
