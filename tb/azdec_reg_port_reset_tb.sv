// ============================================================================
// azdec_reg_port_reset_tb.sv  --  reset rules of the register port alone
// ============================================================================

`timescale 1ns/1ps

module azdec_reg_port_reset_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  int  core_period_ps;
  int  reg_period_ps;
  int  resets;
  int  seed;
  real reset_ns;

  initial begin
    if (!$value$plusargs("core_period_ps=%d", core_period_ps)) core_period_ps = 6450;
    if (!$value$plusargs("reg_period_ps=%d", reg_period_ps))   reg_period_ps  = 20000;
    if (!$value$plusargs("resets=%d", resets))                 resets         = 400;
    if (!$value$plusargs("seed=%d", seed))                     seed           = 1;
    reset_ns = (9.0 * core_period_ps + 9.0 * reg_period_ps) / 1000.0;
    if (reset_ns < 250.0) reset_ns = 250.0;
  end

  // --------------------------------------------------------------------------
  // Clocks and the port
  // --------------------------------------------------------------------------

  logic clk_core = 1'b0;
  logic clk_reg  = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n  = 1'b0;

  initial begin
    #0.311;
    forever #(core_period_ps / 2000.0) clk_core = ~clk_core;
  end
  initial forever #(reg_period_ps / 2000.0) clk_reg = ~clk_reg;

  logic        reg_req = 1'b0;
  logic        reg_we  = 1'b0;
  logic [7:0]  reg_addr  = 8'h00;
  logic [31:0] reg_wdata = 32'h0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        access;
  logic        access_we;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata = 32'h0;

  azdec_reg_port dut (
    .clk_reg      (clk_reg),
    .rst_reg_n    (rst_reg_n),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .scan_mode    (1'b0),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .access       (access),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  always @(posedge clk_core) access_rdata <= $urandom;

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  int errors = 0;
  int checked = 0;

  task automatic report(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= 5) finish_run();
  endtask

  task automatic finish_run();
    if (errors == 0 && checked > 0) begin
      $display("PORT RESET CHECK PASS (%0d resets, %0d rule checks)", resets, checked);
      $finish;
    end
    $display("PORT RESET CHECK FAIL (%0d errors, %0d rule checks)", errors, checked);
    $fatal(1, "azdec_reg_port_reset_tb failed");
  endtask

  // --------------------------------------------------------------------------
  // Rules of specification 3.2
  // --------------------------------------------------------------------------

  // Times of the last rising clock edge and the last edge of each pin
  realtime core_edge_at = -1.0;
  realtime reg_edge_at  = -1.0;
  realtime core_pin_at  = -1.0;
  realtime reg_pin_at   = -1.0;

  always @(posedge clk_core)  core_edge_at = $realtime;
  always @(posedge clk_reg)   reg_edge_at  = $realtime;
  always @(rst_core_n)        core_pin_at  = $realtime;
  always @(rst_reg_n)         reg_pin_at   = $realtime;

  // Each end's reset changes only at its own clock's rising edge or at an
  // edge of its own pin
  always @(dut.front_rst_n) begin
    checked++;
    if ($realtime != reg_edge_at && $realtime != reg_pin_at)
      report("front end reset changed between clk_reg edges and not at rst_reg_n");
  end

  always @(dut.back_rst_n) begin
    checked++;
    if ($realtime != core_edge_at && $realtime != core_pin_at)
      report("core end reset changed between clk_core edges and not at rst_core_n");
  end

  // The other pin reaches each end by the third rising edge of its clock
  int core_edges_in_reg_reset = 0;
  int reg_edges_in_core_reset = 0;

  always @(negedge rst_reg_n)  core_edges_in_reg_reset = 0;
  always @(negedge rst_core_n) reg_edges_in_core_reset = 0;

  always @(posedge clk_core) begin
    if (!rst_reg_n) begin
      core_edges_in_reg_reset++;
      #0.001;
      if (core_edges_in_reg_reset >= 3) begin
        checked++;
        if (dut.back_rst_n !== 1'b0) report("core end not cleared at the third clk_core edge of rst_reg_n");
      end
    end
  end

  always @(posedge clk_reg) begin
    if (!rst_core_n) begin
      reg_edges_in_core_reset++;
      #0.001;
      if (reg_edges_in_core_reset >= 3) begin
        checked++;
        if (dut.front_rst_n !== 1'b0) report("front end not cleared at the third clk_reg edge of rst_core_n");
      end
    end
  end

  // Registers that the other domain samples keep their value while their
  // own end is held and the other end is not yet, and the held request
  // keeps its value while the front end is held
  always @(dut.request_toggle) begin
    checked++;
    if (dut.front_rst_n === 1'b0 && dut.back_rst_n === 1'b1)
      report("request toggle changed in a front end reset before the core end was cleared");
  end

  always @(dut.return_toggle or dut.held_rdata) begin
    checked++;
    if (dut.back_rst_n === 1'b0 && dut.front_rst_n === 1'b1)
      report("return toggle or held read data changed in a core end reset before the front end was cleared");
  end

  logic        front_before;
  logic [40:0] held_before;

  always @(posedge clk_reg) begin
    front_before = dut.front_rst_n;
    held_before  = {dut.held_we, dut.held_addr, dut.held_wdata};
    #0.001;
    checked++;
    if (front_before === 1'b0 && {dut.held_we, dut.held_addr, dut.held_wdata} !== held_before)
      report("held request changed while the front end was in reset");
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // A four-phase master that changes its lines after each acknowledge
  initial begin
    void'($urandom(seed));
    forever begin
      @(posedge clk_reg);
      if (!reg_req && !reg_ack && ($urandom % 3) == 0) begin
        reg_we    <= $urandom;
        reg_addr  <= $urandom;
        reg_wdata <= $urandom;
        reg_req   <= 1'b1;
      end else if (reg_req && reg_ack) begin
        reg_req   <= 1'b0;
        reg_we    <= $urandom;
        reg_addr  <= $urandom;
        reg_wdata <= $urandom;
      end else if (!rst_reg_n && ($urandom % 4) == 0) begin
        reg_addr  <= $urandom;
        reg_wdata <= $urandom;
      end
    end
  end

  // Resets of either pin alone or both, at random points of the traffic
  initial begin
    // Pin edges stand 0.137 ns off the clocks' grids, so that no pin edge
    // meets a clock edge in the same time step
    #(reset_ns + 0.137);
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    for (int i = 0; i < resets; i++) begin
      #(($urandom % 400) + 50.0);
      case ($urandom % 3)
        0: rst_reg_n  = 1'b0;
        1: rst_core_n = 1'b0;
        2: begin rst_reg_n = 1'b0; #(($urandom % 20) * 1.0); rst_core_n = 1'b0; end
      endcase
      #(reset_ns + ($urandom % 100));
      rst_reg_n  = 1'b1;
      rst_core_n = 1'b1;
    end
    #1000;
    finish_run();
  end

endmodule
