ECO 2, bench: scoreboard of lines ended early against SHORT_COUNT and STATUS bit 9

--- a/tb/azdec_tb.sv
+++ b/tb/azdec_tb.sv
@@ -246,7 +246,7 @@
   localparam logic [7:0] ADDR_ID        = 8'h00;
   localparam logic [7:0] ADDR_STATUS    = 8'h02;
   localparam logic [7:0] ADDR_SAT_COUNT = 8'h03;
-  localparam logic [31:0] ID_VALUE      = 32'h415A4402;
+  localparam logic [31:0] ID_VALUE      = 32'h415A4403;
   localparam int          SATURATED_BIT = 13;
   localparam longint      SAT_LIMIT     = 65535;
 
@@ -353,6 +353,150 @@
     end
   endtask
 
+  // --------------------------------------------------------------------------
+  // Short-line scoreboard
+  // --------------------------------------------------------------------------
+
+  localparam logic [7:0] ADDR_SHORT_COUNT = 8'h07;
+  localparam int         SHORT_LINE_BIT   = 9;
+  localparam longint     SHORT_LIMIT      = 255;
+
+  localparam int COVER_SHORT       = 5;
+  localparam int COVER_SHORT_HELD  = 6;
+  localparam int COVER_SHORT_READ  = 7;
+  localparam int COVER_SHORT_CLEAR = 8;
+
+  // Line control takes an accepted beat at a cycle that the bench cannot
+  // see, and its lines ended early are counted at the next edge. The input
+  // buffer holds two beats, so a beat has been taken before the edge at
+  // which the second beat after it is accepted. short_high bounds the lines
+  // ended early since SHORT_COUNT was cleared from above, counting every
+  // accepted beat's, and short_low from below, counting only those of beats
+  // taken for sure. A beat accepted before a clear, or while one is in
+  // flight, never adds to the lower bound, because its lines may have ended
+  // before the clear. short_flag_low and short_flag_high do the same for
+  // SHORT_LINE. Each clear steps its serial number at the raise and at the
+  // acknowledge, so a beat can tell whether one has come since it.
+  int     pending_lines [2]        = '{0, 0};
+  longint pending_count_serial [2] = '{0, 0};
+  longint pending_flag_serial [2]  = '{0, 0};
+  longint short_low                = 0;
+  longint short_high               = 0;
+  longint short_flag_low           = 0;
+  longint short_flag_high          = 0;
+  longint short_count_serial       = 0;
+  longint short_flag_serial        = 0;
+  bit     short_count_clearing     = 1'b0;
+  bit     short_flag_clearing      = 1'b0;
+  longint short_since_raise        = 0;
+  longint short_raise_pending;
+  longint short_raise_low;
+  longint short_raise_flag_low;
+
+  longint short_lines       = 0;
+  longint short_held_lines  = 0;
+  int     short_reads       = 0;
+  int     short_exact_reads = 0;
+  int     short_reads_met   = 0;
+  int     short_clears_met  = 0;
+
+  function automatic longint short_held(input longint count);
+    return count > SHORT_LIMIT ? SHORT_LIMIT : count;
+  endfunction
+
+  task automatic short_taken(input int lines, input longint count_serial, input longint flag_serial);
+    if (count_serial == short_count_serial && !short_count_clearing) short_low += lines;
+    if (flag_serial == short_flag_serial && !short_flag_clearing)   short_flag_low += lines;
+  endtask
+
+  task automatic short_accepted(input int lines);
+    short_taken(pending_lines[0], pending_count_serial[0], pending_flag_serial[0]);
+    pending_lines[0]        = pending_lines[1];
+    pending_count_serial[0] = pending_count_serial[1];
+    pending_flag_serial[0]  = pending_flag_serial[1];
+    pending_lines[1]        = lines;
+    pending_count_serial[1] = short_count_serial;
+    pending_flag_serial[1]  = short_flag_serial;
+    if (short_low >= SHORT_LIMIT) short_held_lines += lines;
+    short_lines       += lines;
+    short_since_raise += lines;
+    short_high        += lines;
+    short_flag_high   += lines;
+  endtask
+
+  // A core reset clears the count and the flag, and the beats in the buffer
+  // are lost
+  always @(negedge rst_core_n) begin
+    pending_lines        = '{0, 0};
+    short_low            = 0;
+    short_high           = 0;
+    short_flag_low       = 0;
+    short_flag_high      = 0;
+    short_since_raise    = 0;
+    short_raise_pending  = 0;
+    short_raise_low      = 0;
+    short_raise_flag_low = 0;
+  end
+
+  task automatic short_raise(input bit we, input logic [7:0] addr, input logic [31:0] wdata);
+    short_since_raise    = 0;
+    short_raise_pending  = pending_lines[0] + pending_lines[1];
+    short_raise_low      = short_low;
+    short_raise_flag_low = short_flag_low;
+    if (we && addr == ADDR_SHORT_COUNT) begin
+      short_count_serial++;
+      short_count_clearing = 1'b1;
+      short_low            = 0;
+    end
+    if (we && addr == ADDR_STATUS && wdata[SHORT_LINE_BIT]) begin
+      short_flag_serial++;
+      short_flag_clearing = 1'b1;
+      short_flag_low      = 0;
+    end
+  endtask
+
+  task automatic short_acknowledge(input bit we, input logic [7:0] addr, input logic [31:0] rdata);
+    longint low;
+    longint high;
+    bit     met;
+
+    met = short_raise_pending + short_since_raise > 0;
+    if (short_count_clearing || short_flag_clearing) begin
+      if (met) short_clears_met++;
+      if (short_count_clearing) begin
+        short_count_serial++;
+        short_high = short_raise_pending + short_since_raise;
+      end
+      if (short_flag_clearing) begin
+        short_flag_serial++;
+        short_flag_high = short_raise_pending + short_since_raise;
+      end
+      short_count_clearing = 1'b0;
+      short_flag_clearing  = 1'b0;
+    end
+    if (we || (addr != ADDR_SHORT_COUNT && addr != ADDR_STATUS)) return;
+
+    short_reads++;
+    if (met) short_reads_met++;
+    if (addr == ADDR_SHORT_COUNT) begin
+      low  = short_held(short_raise_low);
+      high = short_held(short_high);
+      if (low == high) short_exact_reads++;
+      if (rdata[31:8] !== 24'h000000 || longint'(rdata[7:0]) < low || longint'(rdata[7:0]) > high)
+        report($sformatf("SHORT_COUNT read 0x%08h, expected %0d to %0d lines ended early", rdata, low, high));
+    end else begin
+      if ((short_raise_flag_low > 0) == (short_flag_high > 0)) short_exact_reads++;
+      if (short_raise_flag_low > 0 && rdata[SHORT_LINE_BIT] !== 1'b1)
+        report($sformatf("STATUS read 0x%08h: SHORT_LINE clear after %0d lines ended early", rdata, short_raise_flag_low));
+      else if (short_flag_high == 0 && rdata[SHORT_LINE_BIT] !== 1'b0)
+        report($sformatf("STATUS read 0x%08h: SHORT_LINE set with no line ended early since it was cleared", rdata));
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Cover events
+  // --------------------------------------------------------------------------
+
   task automatic check_cover(input int event_id, input int least);
     longint seen;
     string  name;
@@ -361,6 +505,10 @@
       COVER_READY_RISE:  begin seen = ready_rise_transfers; name = "saturated transfers as m_axis_tready rose"; end
       COVER_READ_MEETS:  begin seen = reads_meeting;        name = "reads during a count"; end
       COVER_CLEAR_MEETS: begin seen = clears_meeting;       name = "clears during a count"; end
+      COVER_SHORT:       begin seen = short_lines;          name = "lines ended early"; end
+      COVER_SHORT_HELD:  begin seen = short_held_lines;     name = "lines ended early with SHORT_COUNT held at 0xFF"; end
+      COVER_SHORT_READ:  begin seen = short_reads_met;      name = "reads of SHORT_COUNT or STATUS that a line ended early may meet"; end
+      COVER_SHORT_CLEAR: begin seen = short_clears_met;     name = "clears of SHORT_COUNT or SHORT_LINE that a line ended early may meet"; end
       default: begin
         abort($sformatf("unknown cover event %0d", event_id));
         return;
@@ -504,6 +652,7 @@
     reg_wdata = wdata;
     reg_req   = 1'b1;
     saturation_raise(we, addr, wdata);
+    short_raise(we, addr, wdata);
 
     waited = 0;
     do begin
@@ -519,6 +668,7 @@
     end while (ack !== 1'b1);
     reg_req = 1'b0;
     saturation_acknowledge(we, addr, rdata);
+    short_acknowledge(we, addr, rdata);
 
     waited = 0;
     do begin
@@ -590,7 +740,7 @@
   // Input beats
   // --------------------------------------------------------------------------
 
-  task automatic send_beat(input logic [63:0] data, input bit last, input bit user);
+  task automatic send_beat(input logic [63:0] data, input bit last, input bit user, input int lines_ended);
     bit accepted;
 
     if (in_gap_pct > 0 && $urandom_range(99) < in_gap_pct) begin
@@ -607,6 +757,7 @@
       accepted = rst_core_n && s_axis_tready === 1'b1;
       #DRIVE_DELAY;
     end while (!accepted);
+    short_accepted(lines_ended);
     reg_aligned = 1'b0;
   endtask
 
@@ -687,7 +838,7 @@
         end
 
         OP_BEAT: begin
-          send_beat(c, a[0], a[1]);
+          send_beat(c, a[0], a[1], int'(a[3:2]));
         end
 
         OP_IDLE: begin
@@ -954,8 +1105,11 @@
     // the count at rest, exact unless a clear met the stream
     reg_access(1'b0, ADDR_SAT_COUNT, 32'h0, rdata);
     reg_access(1'b0, ADDR_STATUS, 32'h0, rdata);
+    reg_access(1'b0, ADDR_SHORT_COUNT, 32'h0, rdata);
     $display("saturated transfers %0d (%0d as m_axis_tready rose); %0d reads of SAT_COUNT or STATUS, %0d exact, %0d during a count; %0d clears during a count",
              counted_transfers, ready_rise_transfers, sat_reads, exact_reads, reads_meeting, clears_meeting);
+    $display("lines ended early %0d (%0d with SHORT_COUNT held); %0d reads of SHORT_COUNT or STATUS, %0d exact, %0d that a line may meet; %0d clears that a line may meet",
+             short_lines, short_held_lines, short_reads, short_exact_reads, short_reads_met, short_clears_met);
     finish_run();
   endtask
 
