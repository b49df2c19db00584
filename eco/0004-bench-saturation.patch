ECO 1, bench: scoreboard of saturated transfers against SAT_COUNT and STATUS bit 13

--- a/tb/azdec_tb.sv
+++ b/tb/azdec_tb.sv
@@ -25,6 +25,7 @@
   localparam logic [7:0] OP_FIGURE   = 8'h0C;
   localparam logic [7:0] OP_BOUNDARY = 8'h0D;
   localparam logic [7:0] OP_CLOCK    = 8'h0E;
+  localparam logic [7:0] OP_COVER    = 8'h0F;
 
   localparam int CMD_DEPTH = 1 << 16;
   localparam int EXP_DEPTH = 1 << 15;
@@ -239,6 +240,136 @@
   end
 
   // --------------------------------------------------------------------------
+  // Saturation scoreboard
+  // --------------------------------------------------------------------------
+
+  localparam logic [7:0] ADDR_ID        = 8'h00;
+  localparam logic [7:0] ADDR_STATUS    = 8'h02;
+  localparam logic [7:0] ADDR_SAT_COUNT = 8'h03;
+  localparam logic [31:0] ID_VALUE      = 32'h415A4402;
+  localparam int          SATURATED_BIT = 13;
+  localparam longint      SAT_LIMIT     = 65535;
+
+  localparam int COVER_SATURATED   = 1;
+  localparam int COVER_READY_RISE  = 2;
+  localparam int COVER_READ_MEETS  = 3;
+  localparam int COVER_CLEAR_MEETS = 4;
+
+  // The block counts a transfer at the clk_core edge after it, and so does
+  // the scoreboard. SAT_COUNT holds between count_low and count_high
+  // (before the hold at 0xFFFF). flag_low and flag_high bound the saturated
+  // transfers counted since SATURATED was last cleared. A clearing write
+  // clears at an unknown edge of its access, so while it is in flight the
+  // lower bound is 0, and from its acknowledge on the upper bound is the
+  // count since it was raised.
+  bit     count_due      = 1'b0;
+  longint count_low      = 0;
+  longint count_high     = 0;
+  longint flag_low       = 0;
+  longint flag_high      = 0;
+  bit     count_clearing = 1'b0;
+  bit     flag_clearing  = 1'b0;
+  longint since_raise    = 0;
+  longint raise_count_low;
+  longint raise_flag_low;
+  longint raise_counted;
+
+  longint counted_transfers    = 0;
+  longint ready_rise_transfers = 0;
+  int     sat_reads            = 0;
+  int     exact_reads          = 0;
+  int     reads_meeting        = 0;
+  int     clears_meeting       = 0;
+
+  task automatic count_saturated();
+    counted_transfers++;
+    since_raise++;
+    count_high++;
+    flag_high++;
+    if (!count_clearing) count_low++;
+    if (!flag_clearing)  flag_low++;
+  endtask
+
+  // A core reset clears the register, and a beat still waiting is lost
+  always @(negedge rst_core_n) begin
+    count_due       = 1'b0;
+    count_low       = 0;
+    count_high      = 0;
+    flag_low        = 0;
+    flag_high       = 0;
+    since_raise     = 0;
+    raise_count_low = 0;
+    raise_flag_low  = 0;
+  end
+
+  function automatic longint held_at_limit(input longint count);
+    return count > SAT_LIMIT ? SAT_LIMIT : count;
+  endfunction
+
+  task automatic saturation_raise(input bit we, input logic [7:0] addr, input logic [31:0] wdata);
+    since_raise     = 0;
+    raise_count_low = count_low;
+    raise_flag_low  = flag_low;
+    raise_counted   = counted_transfers;
+    if (we && addr == ADDR_SAT_COUNT) begin
+      count_clearing = 1'b1;
+      count_low      = 0;
+    end
+    if (we && addr == ADDR_STATUS && wdata[SATURATED_BIT]) begin
+      flag_clearing = 1'b1;
+      flag_low      = 0;
+    end
+  endtask
+
+  task automatic saturation_acknowledge(input bit we, input logic [7:0] addr, input logic [31:0] rdata);
+    longint low;
+    longint high;
+    bit     met;
+
+    met = counted_transfers != raise_counted;
+    if (count_clearing || flag_clearing) begin
+      if (met) clears_meeting++;
+      if (count_clearing) count_high = since_raise;
+      if (flag_clearing)  flag_high  = since_raise;
+      count_clearing = 1'b0;
+      flag_clearing  = 1'b0;
+    end
+    if (we || (addr != ADDR_SAT_COUNT && addr != ADDR_STATUS)) return;
+
+    sat_reads++;
+    if (met) reads_meeting++;
+    if (addr == ADDR_SAT_COUNT) begin
+      low  = held_at_limit(raise_count_low);
+      high = held_at_limit(count_high);
+      if (low == high) exact_reads++;
+      if (rdata[31:16] !== 16'h0000 || longint'(rdata[15:0]) < low || longint'(rdata[15:0]) > high)
+        report($sformatf("SAT_COUNT read 0x%08h, expected %0d to %0d saturated transfers", rdata, low, high));
+    end else begin
+      if ((raise_flag_low > 0) == (flag_high > 0)) exact_reads++;
+      if (raise_flag_low > 0 && rdata[SATURATED_BIT] !== 1'b1)
+        report($sformatf("STATUS read 0x%08h: SATURATED clear after %0d saturated transfers", rdata, raise_flag_low));
+      else if (flag_high == 0 && rdata[SATURATED_BIT] !== 1'b0)
+        report($sformatf("STATUS read 0x%08h: SATURATED set with no saturated transfer since it was cleared", rdata));
+    end
+  endtask
+
+  task automatic check_cover(input int event_id, input int least);
+    longint seen;
+    string  name;
+    case (event_id)
+      COVER_SATURATED:   begin seen = counted_transfers;    name = "saturated transfers"; end
+      COVER_READY_RISE:  begin seen = ready_rise_transfers; name = "saturated transfers as m_axis_tready rose"; end
+      COVER_READ_MEETS:  begin seen = reads_meeting;        name = "reads during a count"; end
+      COVER_CLEAR_MEETS: begin seen = clears_meeting;       name = "clears during a count"; end
+      default: begin
+        abort($sformatf("unknown cover event %0d", event_id));
+        return;
+      end
+    endcase
+    if (seen < least) report($sformatf("%0d %s, at least %0d wanted", seen, name, least));
+  endtask
+
+  // --------------------------------------------------------------------------
   // Output checker
   // --------------------------------------------------------------------------
 
@@ -247,6 +378,7 @@
   int          out_line   = 0;
   int          out_pair   = 0;
   bit          out_held   = 1'b0;
+  bit          out_saturated;
   logic [65:0] out_last_beat;
 
   function automatic logic [7:0] exp_op(input int index);
@@ -273,13 +405,15 @@
 
     word   = expected[exp_index];
     actual = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
+    out_saturated = 1'b0;
     if (word[127:120] !== OP_BEAT) begin
       report($sformatf("unexpected output beat %0d (line %0d, pair %0d): data %016h last %0d user %0d",
                        out_beats, out_line, out_pair, m_axis_tdata, m_axis_tlast, m_axis_tuser));
       return;
     end
 
-    wanted = {word[97], word[96], word[63:0]};
+    wanted        = {word[97], word[96], word[63:0]};
+    out_saturated = word[98];
     if (actual !== wanted)
       report($sformatf("output beat %0d (line %0d, pair %0d, word %0d): expected data %016h last %0d user %0d, got data %016h last %0d user %0d",
                        out_beats, out_line, out_pair, exp_index, wanted[63:0], wanted[64], wanted[65],
@@ -308,9 +442,15 @@
         report("m_axis_tvalid or s_axis_tready unknown after reset");
       if (out_held && (!m_axis_tvalid || {m_axis_tuser, m_axis_tlast, m_axis_tdata} !== out_last_beat))
         report("output beat changed or withdrawn while m_axis_tready was low");
+      if (count_due) count_saturated();
+      count_due = 1'b0;
       if (m_axis_tvalid && m_axis_tready) begin
         progress_cycle <= cycle;
         check_output();
+        if (out_saturated) begin
+          count_due = 1'b1;
+          if (out_held) ready_rise_transfers++;
+        end
       end
       out_held      = m_axis_tvalid && !m_axis_tready;
       out_last_beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
@@ -363,6 +503,7 @@
     reg_addr  = addr;
     reg_wdata = wdata;
     reg_req   = 1'b1;
+    saturation_raise(we, addr, wdata);
 
     waited = 0;
     do begin
@@ -377,6 +518,7 @@
       end
     end while (ack !== 1'b1);
     reg_req = 1'b0;
+    saturation_acknowledge(we, addr, rdata);
 
     waited = 0;
     do begin
@@ -590,6 +732,10 @@
           reg_aligned = 1'b1;
         end
 
+        OP_COVER: begin
+          check_cover(int'(a), int'(b));
+        end
+
         default: begin
           abort($sformatf("unknown command 0x%02h at word %0d", op, pc));
         end
@@ -708,7 +854,7 @@
     start_ack_bound();
     first_access(8'h04, 32'h5A3C_0F01);
     read_expect(8'h04, 32'h5A3C_0F01, "K0 after the first write");
-    read_expect(8'h00, 32'h415A_4401, "ID");
+    read_expect(ADDR_ID, ID_VALUE, "ID");
 
     // Core reset of minimum length with a write in flight. The request is
     // still high at the release, so the write is done once after it.
@@ -762,10 +908,11 @@
   end
 
   task automatic run_case_files();
-    string cmd_file;
-    string exp_file;
-    int    fd;
-    int    rand_state;
+    string       cmd_file;
+    string       exp_file;
+    int          fd;
+    int          rand_state;
+    logic [31:0] rdata;
 
     cmd_file = {case_dir, "/", test_name, "_cmd.hex"};
     exp_file = {case_dir, "/", test_name, "_exp.hex"};
@@ -803,6 +950,12 @@
     repeat (300) @(posedge clk_core);
     if (exp_op(exp_index) !== OP_END)
       report($sformatf("expected output word %0d (op 0x%02h) never arrived", exp_index, exp_op(exp_index)));
+
+    // the count at rest, exact unless a clear met the stream
+    reg_access(1'b0, ADDR_SAT_COUNT, 32'h0, rdata);
+    reg_access(1'b0, ADDR_STATUS, 32'h0, rdata);
+    $display("saturated transfers %0d (%0d as m_axis_tready rose); %0d reads of SAT_COUNT or STATUS, %0d exact, %0d during a count; %0d clears during a count",
+             counted_transfers, ready_rise_transfers, sat_reads, exact_reads, reads_meeting, clears_meeting);
     finish_run();
   endtask
 
