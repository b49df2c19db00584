ECO 2, reset bench: ID version 3, SHORT_COUNT in the register map

--- a/tb/azdec_reset_tb.sv
+++ b/tb/azdec_reset_tb.sv
@@ -55,18 +55,19 @@
   localparam int  KIND_BOTH = 2;
   localparam string KIND_NAME [3] = '{"rst_core_n", "rst_reg_n", "both"};
 
-  localparam logic [7:0]  ADDR_ID        = 8'h00;
-  localparam logic [7:0]  ADDR_STATUS    = 8'h02;
-  localparam logic [7:0]  ADDR_STRIP_LEN = 8'h0B;
-  localparam logic [7:0]  ADDR_BANK      = 8'h0C;
-  localparam logic [31:0] ID_VALUE       = 32'h415A4402;
+  localparam logic [7:0]  ADDR_ID          = 8'h00;
+  localparam logic [7:0]  ADDR_STATUS      = 8'h02;
+  localparam logic [7:0]  ADDR_SHORT_COUNT = 8'h07;
+  localparam logic [7:0]  ADDR_STRIP_LEN   = 8'h0B;
+  localparam logic [7:0]  ADDR_BANK        = 8'h0C;
+  localparam logic [31:0] ID_VALUE         = 32'h415A4403;
 
   // Registers that hold state, in the order of the map
-  localparam int MAP_COUNT = 41;
+  localparam int MAP_COUNT = 42;
 
   function automatic logic [7:0] map_addr(input int index);
-    logic [7:0] plain [9] = '{8'h02, 8'h04, 8'h05, 8'h06, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C};
-    return index < 9 ? plain[index] : 8'h10 + 8'(index - 9);
+    logic [7:0] plain [10] = '{8'h02, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C};
+    return index < 10 ? plain[index] : 8'h10 + 8'(index - 10);
   endfunction
 
   // --------------------------------------------------------------------------
@@ -191,6 +192,7 @@
   function automatic logic [31:0] read_mask(input logic [7:0] addr);
     if (addr == ADDR_STRIP_LEN) return 32'h0000_03FF;
     if (addr == ADDR_BANK)      return 32'h0000_0001;
+    if (addr == ADDR_SHORT_COUNT) return 32'h0000_00FF;
     if (addr[7:4] == 4'h1 || addr[7:4] == 4'h2) return 32'h0000_FFFF;
     return 32'hFFFF_FFFF;
   endfunction
@@ -217,6 +219,8 @@
   task automatic mirror_write(input logic [7:0] addr, input logic [31:0] data);
     if (addr == ADDR_STATUS) begin
       mirror[addr][12:8] = mirror[addr][12:8] & ~data[12:8];
+    end else if (addr == ADDR_SHORT_COUNT) begin
+      mirror[addr] = 32'd0;
     end else if (addr == ADDR_STRIP_LEN) begin
       if (strip_len_legal(data)) mirror[addr] = data;
       else                       mirror[ADDR_STATUS][8] = 1'b1;
@@ -225,6 +229,11 @@
     end
   endtask
 
+  // A write of any value clears SHORT_COUNT
+  function automatic logic [31:0] written_value(input logic [7:0] addr, input logic [31:0] data);
+    return addr == ADDR_SHORT_COUNT ? 32'd0 : data & read_mask(addr);
+  endfunction
+
   function automatic logic [31:0] mirror_read(input logic [7:0] addr);
     if (addr == ADDR_ID) return ID_VALUE;
     return mapped(addr) ? mirror[addr] : 32'd0;
@@ -237,6 +246,7 @@
       8'h04:          return dut.u_regs.k0_q;
       8'h05:          return dut.u_regs.k1_q;
       8'h06:          return dut.u_regs.k2_q;
+      ADDR_SHORT_COUNT: return {24'd0, dut.u_regs.short_count};
       8'h08:          return dut.u_regs.t_start_q;
       8'h09:          return dut.u_regs.dt_q;
       8'h0A:          return dut.u_regs.t_out_start_q;
@@ -279,6 +289,7 @@
     dut.u_regs.k0_q          = mirror[8'h04];
     dut.u_regs.k1_q          = mirror[8'h05];
     dut.u_regs.k2_q          = mirror[8'h06];
+    dut.u_regs.short_count   = mirror[ADDR_SHORT_COUNT][7:0];
     dut.u_regs.t_start_q     = mirror[8'h08];
     dut.u_regs.dt_q          = mirror[8'h09];
     dut.u_regs.t_out_start_q = mirror[8'h0A];
@@ -622,7 +633,7 @@
     if (after == AFTER_READ) port_access(1'b1, next_addr, next_data, rdata);
     if (request_addr == next_addr) begin
       port_access(1'b0, next_addr, $urandom, rdata);
-      if (rdata !== (next_data & read_mask(next_addr)))
+      if (rdata !== written_value(next_addr, next_data))
         report($sformatf("write of 0x%08h to 0x%02h after the reset reads back 0x%08h",
                          next_data, next_addr, rdata));
     end else begin
