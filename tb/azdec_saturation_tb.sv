// ============================================================================
// azdec_saturation_tb.sv  --  saturation count at its limit and at a clear
// ============================================================================

`timescale 1ns / 1ps

module azdec_saturation_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  // clk_reg runs at exactly a quarter of clk_core, so every access starts at
  // the same phase of clk_core and is performed at the same clk_core edge
  // after its request. The sweep below relies on that.
  localparam int  CORE_PERIOD_PS = 6450;
  localparam int  REG_PERIOD_PS  = 4 * CORE_PERIOD_PS;
  localparam real CORE_START_NS  = 0.5;
  localparam real REG_START_NS   = 2.6;
  localparam real DRIVE_DELAY    = 0.2;
  localparam real RESET_NS       = 300.0;
  localparam real RESET_OFFSET   = 1.37;     // keeps reset edges off the clock edges
  localparam int  REG_TIMEOUT    = 100;      // clk_reg cycles
  localparam int  WAIT_TIMEOUT   = 2000;     // clk_core cycles
  localparam int  MAX_ERRORS     = 5;

  localparam logic [7:0]  ADDR_ID        = 8'h00;
  localparam logic [7:0]  ADDR_CONTROL   = 8'h01;
  localparam logic [7:0]  ADDR_STATUS    = 8'h02;
  localparam logic [7:0]  ADDR_SAT_COUNT = 8'h03;
  localparam logic [7:0]  ADDR_STRIP_LEN = 8'h0B;
  localparam logic [7:0]  ADDR_TAP0      = 8'h10;
  localparam logic [31:0] ID_VALUE       = 32'h415A4402;
  localparam logic [31:0] BUSY           = 32'h0000_0002;
  localparam logic [31:0] SATURATED      = 32'h0000_2000;

  // Bins of full scale through two taps of 0.75 at zero phase give 49,150
  // before saturation, in I and Q of both bins of every output beat.
  localparam logic [63:0] FULL_SCALE     = {4{16'h7FFF}};
  localparam logic [15:0] TAP            = 16'h6000;
  localparam int          PAIRS          = 32;

  localparam longint LIMIT           = 65535;
  localparam longint BELOW_LIMIT     = LIMIT - PAIRS;
  localparam longint PAST_LIMIT      = 400;
  localparam longint RESTART         = 40;
  localparam longint MIN_INPUT_BEATS = 262140;
  localparam int     SWEEP_EDGES     = 24;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic clk_core = 1'b0;
  logic clk_reg  = 1'b0;

  initial begin
    #(CORE_START_NS);
    forever begin
      clk_core = 1'b1;
      #(CORE_PERIOD_PS / 2000.0);
      clk_core = 1'b0;
      #(CORE_PERIOD_PS / 2000.0);
    end
  end

  initial begin
    #(REG_START_NS);
    forever begin
      clk_reg = 1'b1;
      #(REG_PERIOD_PS / 2000.0);
      clk_reg = 1'b0;
      #(REG_PERIOD_PS / 2000.0);
    end
  end

  longint core_edges = 0;
  always @(posedge clk_core) core_edges++;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic        rst_core_n    = 1'b1;
  logic        rst_reg_n     = 1'b1;
  logic [63:0] s_axis_tdata  = FULL_SCALE;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast  = 1'b0;
  logic        s_axis_tuser  = 1'b0;
  logic        m_axis_tready = 1'b0;
  logic        reg_req       = 1'b0;
  logic        reg_we        = 1'b0;
  logic [7:0]  reg_addr      = '0;
  logic [31:0] reg_wdata     = '0;

  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire         m_axis_tuser;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [15:0] scan_out;

  azdec dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  int    errors       = 0;
  string context_text = "power-on";

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "azdec_saturation_tb failed");
    end
  endtask

  task automatic report(input string message);
    errors++;
    $display("ERROR at %0.3f ns (%s): %s", $realtime, context_text, message);
    if (errors >= MAX_ERRORS) finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Input stream
  // --------------------------------------------------------------------------

  // One burst of full-scale lines, a beat in every cycle the block takes one
  bit     streaming   = 1'b0;
  longint input_beats = 0;
  bit     taken;

  always @(posedge clk_core) begin
    taken = rst_core_n && s_axis_tvalid && s_axis_tready === 1'b1;
    #DRIVE_DELAY;
    if (taken) begin
      input_beats++;
      s_axis_tuser = 1'b0;
      s_axis_tlast = input_beats % PAIRS == PAIRS - 1;
    end
    s_axis_tvalid = streaming;
  end

  // --------------------------------------------------------------------------
  // Output stream
  // --------------------------------------------------------------------------

  // m_axis_tready lets exactly the allowed number of beats through, unless a
  // sweep step drives it.
  longint transfers     = 0;
  longint allowed       = 0;
  bit     sweep_driving = 1'b0;
  int     out_pair      = 0;
  bit     transfer;

  always @(posedge clk_core) begin
    transfer = rst_core_n && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1;
    if (transfer) begin
      if (m_axis_tdata !== FULL_SCALE || m_axis_tlast !== (out_pair == PAIRS - 1) ||
          m_axis_tuser !== (transfers == 0))
        report($sformatf("output beat %0d: data %016h last %b user %b, expected %016h last %b user %b",
                         transfers, m_axis_tdata, m_axis_tlast, m_axis_tuser, FULL_SCALE,
                         out_pair == PAIRS - 1, transfers == 0));
      out_pair = (out_pair + 1) % PAIRS;
    end
    #DRIVE_DELAY;
    if (transfer) transfers++;
    if (!sweep_driving) m_axis_tready = transfers < allowed;
  end

  // Lets the count of transfers reach a target, then waits for the count
  // register to follow. An output beat needs four input beats.
  task automatic release_to(input longint target);
    longint waited = 0;
    longint limit  = 8 * (target - transfers) + WAIT_TIMEOUT;
    allowed = target;
    while (transfers < target) begin
      @(posedge clk_core);
      if (++waited > limit) begin
        report($sformatf("%0d of %0d output beats transferred", transfers, target));
        return;
      end
    end
    repeat (4) @(posedge clk_core);
  endtask

  // An output beat waits in the output register
  task automatic wait_held_beat();
    int waited = 0;
    while (m_axis_tvalid !== 1'b1 || m_axis_tready !== 1'b0) begin
      @(posedge clk_core);
      if (++waited > WAIT_TIMEOUT) begin
        report("no output beat waits on m_axis_tready");
        return;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  event raised;

  task automatic access(input bit we, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    logic ack;
    int   waited = 0;

    @(posedge clk_reg);
    #DRIVE_DELAY;
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    -> raised;
    do begin
      @(posedge clk_reg);
      ack   = reg_ack;
      rdata = reg_rdata;
      #DRIVE_DELAY;
      if (++waited > REG_TIMEOUT) begin
        report($sformatf("no reg_ack for the access to 0x%02h", addr));
        reg_req = 1'b0;
        return;
      end
    end while (ack !== 1'b1);
    reg_req = 1'b0;
    do begin
      @(posedge clk_reg);
      ack = reg_ack;
      #DRIVE_DELAY;
    end while (ack !== 1'b0);
  endtask

  task automatic write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    access(1'b1, addr, data, rdata);
  endtask

  task automatic read(input logic [7:0] addr, output logic [31:0] rdata);
    access(1'b0, addr, 32'd0, rdata);
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] want,
                             input string what);
    logic [31:0] rdata;
    read(addr, rdata);
    if ((rdata & mask) !== (want & mask))
      report($sformatf("%s: register 0x%02h read 0x%08h, expected 0x%08h under mask 0x%08h",
                       what, addr, rdata, want, mask));
  endtask

  // --------------------------------------------------------------------------
  // Clear or read against one transfer
  // --------------------------------------------------------------------------

  // The held beat is transferred at clk_core edge offset + 1 after the
  // request, while the access runs.
  task automatic access_with_transfer(input int offset, input bit we, input logic [7:0] addr,
                                      input logic [31:0] wdata, output logic [31:0] rdata);
    longint earlier;

    wait_held_beat();
    earlier       = transfers;
    sweep_driving = 1'b1;
    fork
      access(we, addr, wdata, rdata);
      begin
        @(raised);
        repeat (offset) @(posedge clk_core);
        #DRIVE_DELAY;
        m_axis_tready = 1'b1;
        @(posedge clk_core);
        #DRIVE_DELAY;
        m_axis_tready = 1'b0;
      end
    join
    sweep_driving = 1'b0;
    repeat (4) @(posedge clk_core);
    if (transfers != earlier + 1)
      report($sformatf("%0d beats transferred in a sweep step, expected 1", transfers - earlier));
  endtask

  // A transfer is counted exactly once whatever the edge it meets: a read
  // either sees it (the transfer came first) or the clear keeps it.
  int sweep_seen  [2];
  int sweep_kept  [2];

  task automatic sweep(input int which);
    logic [31:0] rdata;
    logic [31:0] base;
    int          seen;
    int          kept;
    bit          count = which == 0;

    for (int offset = 0; offset <= SWEEP_EDGES; offset++) begin
      context_text = $sformatf("%s, transfer at clk_core edge %0d after the request",
                               count ? "SAT_COUNT" : "SATURATED", offset + 1);
      if (count) begin
        read(ADDR_SAT_COUNT, base);
        access_with_transfer(offset, 1'b0, ADDR_SAT_COUNT, 32'd0, rdata);
        seen = int'(rdata - base);
        access_with_transfer(offset, 1'b1, ADDR_SAT_COUNT, $urandom, rdata);
        read(ADDR_SAT_COUNT, rdata);
        kept = int'(rdata);
      end else begin
        write(ADDR_STATUS, SATURATED);
        expect_read(ADDR_STATUS, SATURATED, 32'd0, "SATURATED after a clear at rest");
        access_with_transfer(offset, 1'b0, ADDR_STATUS, 32'd0, rdata);
        seen = int'(rdata[13]);
        expect_read(ADDR_STATUS, SATURATED, SATURATED, "SATURATED after a transfer");
        access_with_transfer(offset, 1'b1, ADDR_STATUS, SATURATED, rdata);
        read(ADDR_STATUS, rdata);
        kept = int'(rdata[13]);
      end
      if (seen < 0 || seen > 1 || kept < 0 || kept > 1 || seen + kept != 1)
        report($sformatf("the read saw %0d transfers and the clear kept %0d, expected one in all",
                         seen, kept));
      sweep_seen[which] += seen;
      sweep_kept[which] += kept;
    end
    context_text = count ? "SAT_COUNT sweep" : "SATURATED sweep";
    if (sweep_seen[which] == 0 || sweep_kept[which] == 0)
      report($sformatf("the sweep does not span the access: %0d reads saw the transfer, %0d clears kept it",
                       sweep_seen[which], sweep_kept[which]));
  endtask

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------

  task automatic pulse_reset(input bit core);
    #(RESET_OFFSET);
    if (core) rst_core_n = 1'b0;
    else      rst_reg_n  = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    repeat (4) @(posedge clk_reg);
  endtask

  initial begin
    int          seed;
    logic [31:0] rdata;
    logic [31:0] status;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("azdec_saturation_tb: seed %0d, clk_core period %0d ps, clk_reg period %0d ps",
             seed, CORE_PERIOD_PS, REG_PERIOD_PS);

    // Power-on reset of both domains from the random start. The pins stay
    // high until the reset synchronizers have filled with ones, so that their
    // outputs fall at the assertion and clear the flops behind gated clocks.
    repeat (3) @(posedge clk_reg);
    while (core_edges < 3) @(posedge clk_reg);
    #DRIVE_DELAY;
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    repeat (4) @(posedge clk_reg);

    context_text = "after power-on";
    expect_read(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_read(ADDR_SAT_COUNT, 32'hFFFF_FFFF, 32'd0, "SAT_COUNT");
    expect_read(ADDR_STATUS, 32'hFFFF_FFFF, 32'd0, "STATUS");

    // Taps 0 and 1 of bank 0, zero phase, 64 bins
    context_text = "set-up";
    write(ADDR_TAP0, {16'd0, TAP});
    write(ADDR_TAP0 + 8'd1, {16'd0, TAP});
    write(ADDR_STRIP_LEN, 2 * PAIRS);
    write(ADDR_CONTROL, 32'd1);
    do read(ADDR_STATUS, rdata); while ((rdata & BUSY) != 0 && errors == 0);
    s_axis_tuser = 1'b1;
    streaming    = 1'b1;

    // Up to the limit, one beat at a time over its last steps
    context_text = "up to the limit";
    release_to(BELOW_LIMIT);
    expect_read(ADDR_SAT_COUNT, 32'hFFFF_FFFF, 32'(BELOW_LIMIT), "SAT_COUNT below the limit");
    expect_read(ADDR_STATUS, SATURATED, SATURATED, "SATURATED");
    for (longint target = BELOW_LIMIT + 1; target <= LIMIT + 1; target++) begin
      release_to(target);
      expect_read(ADDR_SAT_COUNT, 32'hFFFF_FFFF, 32'(target > LIMIT ? LIMIT : target),
                  $sformatf("SAT_COUNT after %0d saturated beats", target));
    end

    // Held at the limit while beats stream
    context_text = "held at the limit";
    allowed = LIMIT + PAST_LIMIT;
    while (transfers < allowed && errors == 0) begin
      expect_read(ADDR_SAT_COUNT, 32'hFFFF_FFFF, 32'(LIMIT), "SAT_COUNT while beats stream");
    end
    release_to(allowed);
    expect_read(ADDR_SAT_COUNT, 32'hFFFF_FFFF, 32'(LIMIT), "SAT_COUNT at rest");
    expect_read(ADDR_STATUS, SATURATED, SATURATED, "SATURATED");
    if (input_beats < MIN_INPUT_BEATS)
      report($sformatf("%0d input beats, at least %0d wanted", input_beats, MIN_INPUT_BEATS));

    // A write clears the count alone, a W1C of bit 13 the flag alone
    context_text = "clear and restart";
    write(ADDR_SAT_COUNT, $urandom);
    expect_read(ADDR_SAT_COUNT, 32'hFFFF_FFFF, 32'd0, "SAT_COUNT after a write");
    expect_read(ADDR_STATUS, SATURATED, SATURATED, "SATURATED after a write of SAT_COUNT");
    write(ADDR_STATUS, SATURATED);
    expect_read(ADDR_STATUS, SATURATED, 32'd0, "SATURATED after its W1C");
    expect_read(ADDR_SAT_COUNT, 32'hFFFF_FFFF, 32'd0, "SAT_COUNT after a W1C of SATURATED");
    release_to(transfers + RESTART);
    expect_read(ADDR_SAT_COUNT, 32'hFFFF_FFFF, 32'(RESTART), "SAT_COUNT counting again");
    expect_read(ADDR_STATUS, SATURATED, SATURATED, "SATURATED set again");

    // A transfer at each clk_core edge of a read and of a clear
    sweep(0);
    sweep(1);

    // A register port reset leaves both, a core reset clears both and drops
    // the beat that waits
    context_text = "resets";
    release_to(transfers + 1);
    read(ADDR_SAT_COUNT, rdata);
    read(ADDR_STATUS, status);
    pulse_reset(1'b0);
    expect_read(ADDR_SAT_COUNT, 32'hFFFF_FFFF, rdata, "SAT_COUNT after rst_reg_n");
    expect_read(ADDR_STATUS, SATURATED, status, "SATURATED after rst_reg_n");
    streaming = 1'b0;
    wait_held_beat();
    pulse_reset(1'b1);
    if (m_axis_tvalid !== 1'b0) report("an output beat survives a core reset");
    expect_read(ADDR_SAT_COUNT, 32'hFFFF_FFFF, 32'd0, "SAT_COUNT after rst_core_n");
    expect_read(ADDR_STATUS, 32'hFFFF_FFFF, 32'd0, "STATUS after rst_core_n");
    expect_read(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after rst_core_n");

    $display("saturation bench: %0d input beats, %0d saturated output beats; sweeps of %0d clk_core edges, transfer seen by the read at %0d and kept by the clear at %0d (SAT_COUNT), %0d and %0d (SATURATED); %0.1f us simulated",
             input_beats, transfers, SWEEP_EDGES + 1, sweep_seen[0], sweep_kept[0], sweep_seen[1],
             sweep_kept[1], $realtime / 1000.0);
    finish_run();
  end

  // Run-time limit
  initial begin
    #5ms;
    report("run-time limit reached");
    finish_run();
  end

endmodule
