// ============================================================================
// azdec_tb.sv  --  self-checking top-level testbench of azdec
// ============================================================================

`timescale 1ns / 1ps

module azdec_tb;

  // --------------------------------------------------------------------------
  // Case words
  // --------------------------------------------------------------------------

  localparam logic [7:0] OP_END      = 8'h00;
  localparam logic [7:0] OP_WRITE    = 8'h01;
  localparam logic [7:0] OP_READ     = 8'h02;
  localparam logic [7:0] OP_POLL     = 8'h03;
  localparam logic [7:0] OP_BEAT     = 8'h04;
  localparam logic [7:0] OP_IDLE     = 8'h05;
  localparam logic [7:0] OP_WAIT     = 8'h06;
  localparam logic [7:0] OP_RST_CORE = 8'h07;
  localparam logic [7:0] OP_RST_REG  = 8'h08;
  localparam logic [7:0] OP_RST_BOTH = 8'h09;
  localparam logic [7:0] OP_STALL    = 8'h0A;
  localparam logic [7:0] OP_MEASURE  = 8'h0B;
  localparam logic [7:0] OP_FIGURE   = 8'h0C;
  localparam logic [7:0] OP_BOUNDARY = 8'h0D;
  localparam logic [7:0] OP_CLOCK    = 8'h0E;
  localparam logic [7:0] OP_COVER    = 8'h0F;

  localparam int CMD_DEPTH = 1 << 16;
  localparam int EXP_DEPTH = 1 << 15;

  localparam int  REG_TIMEOUT    = 400;      // clk_reg cycles
  localparam int  WATCHDOG       = 40000;    // clk_core cycles without progress
  localparam int  MAX_ERRORS     = 10;
  localparam real RESET_OFFSET   = 0.012;    // keeps reset edges off every clock edge

  // The bench changes inputs this long after the clock edge, never at it,
  // because a process resumed at an edge can otherwise update an input
  // before the design's flops sample it, even with a non-blocking assignment.
  localparam real DRIVE_DELAY    = 0.2;

  // Slowest functional clk_core, and the shortest reset at it with clk_reg
  // at 50 MHz: nine cycles of each clock
  localparam real SLOW_CORE_NS   = 40.0;
  localparam int  SLOW_RESET_NS  = 540;

  logic [127:0] commands [CMD_DEPTH];
  logic [127:0] expected [EXP_DEPTH];

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------

  string test_name = "workload";
  string case_dir  = "tests/cases";
  int    seed      = 1;
  real   period_ns = 6.45;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));

    // The sign-off adds the timed period to every run, so the slow run
    // overrides it here.
    if (test_name == "slow_core") period_ns = SLOW_CORE_NS;
  end

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic clk_core = 1'b0;
  logic clk_reg  = 1'b0;
  real  reg_half = 10.0;

  initial begin
    #0.5;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // The register clock starts at a seed-dependent phase, on a 100 ps grid.
  initial begin
    #(0.5 + 3.7 + 0.1 * ((seed * 37) % 97));
    forever #(reg_half) clk_reg = ~clk_reg;
  end

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic        rst_core_n = 1'b1;
  logic        rst_reg_n  = 1'b1;

  logic [63:0] s_axis_tdata  = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast  = 1'b0;
  logic        s_axis_tuser  = 1'b0;
  wire         s_axis_tready;

  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire         m_axis_tuser;
  logic        m_axis_tready = 1'b1;

  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [7:0]  reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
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

  int     errors   = 0;
  bit     finished = 1'b0;
  longint cycle    = 0;

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("azdec_tb failed");
    end
    $finish;
  endtask

  task automatic report(input string message);
    if (finished) return;
    errors++;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= MAX_ERRORS) finish_run();
  endtask

  task automatic abort(input string message);
    if (finished) return;
    errors++;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Cycle count and watchdog
  // --------------------------------------------------------------------------

  longint progress_cycle = 0;
  bit     checking       = 1'b0;
  int     pc             = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (cycle - progress_cycle > longint'(WATCHDOG))
      abort($sformatf("watchdog: no progress for %0d cycles (command %0d)", WATCHDOG, pc));
  end

  // --------------------------------------------------------------------------
  // Random back-pressure
  // --------------------------------------------------------------------------

  int out_stall_pct = 0;
  int out_stall_max = 1;
  int in_gap_pct    = 0;
  int in_gap_max    = 1;
  int stall_left    = 0;
  bit stall_seeded  = 1'b0;

  // Each process draws from its own generator, so this one is seeded too.
  always @(posedge clk_core) begin
    if (!stall_seeded) begin
      void'($urandom(seed * 7919 + 1));
      stall_seeded = 1'b1;
    end
    if (stall_left > 0) begin
      stall_left    <= stall_left - 1;
      m_axis_tready <= 1'b0;
    end else if (out_stall_pct > 0 && $urandom_range(99) < out_stall_pct) begin
      stall_left    <= $urandom_range(out_stall_max - 1);
      m_axis_tready <= 1'b0;
    end else begin
      m_axis_tready <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Input monitor and throughput
  // --------------------------------------------------------------------------

  bit     measuring     = 1'b0;
  longint measure_beats = 0;
  longint measure_first = 0;
  longint measure_last  = 0;

  always @(posedge clk_core) begin
    if (rst_core_n && s_axis_tvalid && s_axis_tready) begin
      progress_cycle <= cycle;
      if (measuring) begin
        if (measure_beats == 0) measure_first <= cycle;
        measure_last  <= cycle;
        measure_beats <= measure_beats + 1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Saturation scoreboard
  // --------------------------------------------------------------------------

  localparam logic [7:0] ADDR_ID        = 8'h00;
  localparam logic [7:0] ADDR_STATUS    = 8'h02;
  localparam logic [7:0] ADDR_SAT_COUNT = 8'h03;
  localparam logic [31:0] ID_VALUE      = 32'h415A4402;
  localparam int          SATURATED_BIT = 13;
  localparam longint      SAT_LIMIT     = 65535;

  localparam int COVER_SATURATED   = 1;
  localparam int COVER_READY_RISE  = 2;
  localparam int COVER_READ_MEETS  = 3;
  localparam int COVER_CLEAR_MEETS = 4;

  // The block counts a transfer at the clk_core edge after it, and so does
  // the scoreboard. SAT_COUNT holds between count_low and count_high
  // (before the hold at 0xFFFF). flag_low and flag_high bound the saturated
  // transfers counted since SATURATED was last cleared. A clearing write
  // clears at an unknown edge of its access, so while it is in flight the
  // lower bound is 0, and from its acknowledge on the upper bound is the
  // count since it was raised.
  bit     count_due      = 1'b0;
  longint count_low      = 0;
  longint count_high     = 0;
  longint flag_low       = 0;
  longint flag_high      = 0;
  bit     count_clearing = 1'b0;
  bit     flag_clearing  = 1'b0;
  longint since_raise    = 0;
  longint raise_count_low;
  longint raise_flag_low;
  longint raise_counted;

  longint counted_transfers    = 0;
  longint ready_rise_transfers = 0;
  int     sat_reads            = 0;
  int     exact_reads          = 0;
  int     reads_meeting        = 0;
  int     clears_meeting       = 0;

  task automatic count_saturated();
    counted_transfers++;
    since_raise++;
    count_high++;
    flag_high++;
    if (!count_clearing) count_low++;
    if (!flag_clearing)  flag_low++;
  endtask

  // A core reset clears the register, and a beat still waiting is lost
  always @(negedge rst_core_n) begin
    count_due       = 1'b0;
    count_low       = 0;
    count_high      = 0;
    flag_low        = 0;
    flag_high       = 0;
    since_raise     = 0;
    raise_count_low = 0;
    raise_flag_low  = 0;
  end

  function automatic longint held_at_limit(input longint count);
    return count > SAT_LIMIT ? SAT_LIMIT : count;
  endfunction

  task automatic saturation_raise(input bit we, input logic [7:0] addr, input logic [31:0] wdata);
    since_raise     = 0;
    raise_count_low = count_low;
    raise_flag_low  = flag_low;
    raise_counted   = counted_transfers;
    if (we && addr == ADDR_SAT_COUNT) begin
      count_clearing = 1'b1;
      count_low      = 0;
    end
    if (we && addr == ADDR_STATUS && wdata[SATURATED_BIT]) begin
      flag_clearing = 1'b1;
      flag_low      = 0;
    end
  endtask

  task automatic saturation_acknowledge(input bit we, input logic [7:0] addr, input logic [31:0] rdata);
    longint low;
    longint high;
    bit     met;

    met = counted_transfers != raise_counted;
    if (count_clearing || flag_clearing) begin
      if (met) clears_meeting++;
      if (count_clearing) count_high = since_raise;
      if (flag_clearing)  flag_high  = since_raise;
      count_clearing = 1'b0;
      flag_clearing  = 1'b0;
    end
    if (we || (addr != ADDR_SAT_COUNT && addr != ADDR_STATUS)) return;

    sat_reads++;
    if (met) reads_meeting++;
    if (addr == ADDR_SAT_COUNT) begin
      low  = held_at_limit(raise_count_low);
      high = held_at_limit(count_high);
      if (low == high) exact_reads++;
      if (rdata[31:16] !== 16'h0000 || longint'(rdata[15:0]) < low || longint'(rdata[15:0]) > high)
        report($sformatf("SAT_COUNT read 0x%08h, expected %0d to %0d saturated transfers", rdata, low, high));
    end else begin
      if ((raise_flag_low > 0) == (flag_high > 0)) exact_reads++;
      if (raise_flag_low > 0 && rdata[SATURATED_BIT] !== 1'b1)
        report($sformatf("STATUS read 0x%08h: SATURATED clear after %0d saturated transfers", rdata, raise_flag_low));
      else if (flag_high == 0 && rdata[SATURATED_BIT] !== 1'b0)
        report($sformatf("STATUS read 0x%08h: SATURATED set with no saturated transfer since it was cleared", rdata));
    end
  endtask

  task automatic check_cover(input int event_id, input int least);
    longint seen;
    string  name;
    case (event_id)
      COVER_SATURATED:   begin seen = counted_transfers;    name = "saturated transfers"; end
      COVER_READY_RISE:  begin seen = ready_rise_transfers; name = "saturated transfers as m_axis_tready rose"; end
      COVER_READ_MEETS:  begin seen = reads_meeting;        name = "reads during a count"; end
      COVER_CLEAR_MEETS: begin seen = clears_meeting;       name = "clears during a count"; end
      default: begin
        abort($sformatf("unknown cover event %0d", event_id));
        return;
      end
    endcase
    if (seen < least) report($sformatf("%0d %s, at least %0d wanted", seen, name, least));
  endtask

  // --------------------------------------------------------------------------
  // Output checker
  // --------------------------------------------------------------------------

  int          exp_index  = 0;
  int          out_beats  = 0;
  int          out_line   = 0;
  int          out_pair   = 0;
  bit          out_held   = 1'b0;
  bit          out_saturated;
  logic [65:0] out_last_beat;

  function automatic logic [7:0] exp_op(input int index);
    return expected[index][127:120];
  endfunction

  // Outputs before a core reset may stop short, so the checker moves on to
  // the word after the next boundary when the reset is asserted.
  task automatic skip_to_boundary();
    while (exp_index < EXP_DEPTH && exp_op(exp_index) == OP_BEAT) exp_index++;
    if (exp_index >= EXP_DEPTH || exp_op(exp_index) !== OP_BOUNDARY)
      abort($sformatf("core reset meets no boundary in the expected outputs (word %0d)", exp_index));
    else
      exp_index++;
    out_line = 0;
    out_pair = 0;
    out_held = 1'b0;
  endtask

  task automatic check_output();
    logic [127:0] word;
    logic [65:0]  actual;
    logic [65:0]  wanted;

    word   = expected[exp_index];
    actual = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    out_saturated = 1'b0;
    if (word[127:120] !== OP_BEAT) begin
      report($sformatf("unexpected output beat %0d (line %0d, pair %0d): data %016h last %0d user %0d",
                       out_beats, out_line, out_pair, m_axis_tdata, m_axis_tlast, m_axis_tuser));
      return;
    end

    wanted        = {word[97], word[96], word[63:0]};
    out_saturated = word[98];
    if (actual !== wanted)
      report($sformatf("output beat %0d (line %0d, pair %0d, word %0d): expected data %016h last %0d user %0d, got data %016h last %0d user %0d",
                       out_beats, out_line, out_pair, exp_index, wanted[63:0], wanted[64], wanted[65],
                       actual[63:0], actual[64], actual[65]));

    exp_index++;
    out_beats++;
    if (wanted[64]) begin
      out_line++;
      out_pair = 0;
    end else begin
      out_pair++;
    end
  endtask

  // The outputs are judged from the second edge of a reset on. A flop whose
  // reset comes through a synchronizer that starts at 0 sees no reset edge
  // in simulation, and clears only at the next clock edge.
  int core_reset_edges = 0;
  int reg_reset_edges  = 0;

  always @(posedge clk_core) begin
    core_reset_edges = rst_core_n ? 0 : core_reset_edges + 1;
    if (checking && rst_core_n) begin
      if ($isunknown({m_axis_tvalid, s_axis_tready}))
        report("m_axis_tvalid or s_axis_tready unknown after reset");
      if (out_held && (!m_axis_tvalid || {m_axis_tuser, m_axis_tlast, m_axis_tdata} !== out_last_beat))
        report("output beat changed or withdrawn while m_axis_tready was low");
      if (count_due) count_saturated();
      count_due = 1'b0;
      if (m_axis_tvalid && m_axis_tready) begin
        progress_cycle <= cycle;
        check_output();
        if (out_saturated) begin
          count_due = 1'b1;
          if (out_held) ready_rise_transfers++;
        end
      end
      out_held      = m_axis_tvalid && !m_axis_tready;
      out_last_beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    end else if (checking) begin
      out_held = 1'b0;
      if (core_reset_edges >= 2 && (m_axis_tvalid !== 1'b0 || s_axis_tready !== 1'b0))
        report($sformatf("not low during core reset: m_axis_tvalid %b, s_axis_tready %b",
                         m_axis_tvalid, s_axis_tready));
    end
  end

  // --------------------------------------------------------------------------
  // Register port monitor
  // --------------------------------------------------------------------------

  logic ack_before = 1'b0;

  // The core reset reaches reg_ack through a synchronizer, so reg_ack is
  // judged from the fourth clk_reg edge of either reset on.
  always @(posedge clk_reg) begin
    reg_reset_edges = rst_reg_n && rst_core_n ? 0 : reg_reset_edges + 1;
    if (checking && rst_reg_n && rst_core_n) begin
      if ($isunknown(reg_ack))
        report("reg_ack unknown after reset");
      if (reg_ack && !ack_before && !reg_req)
        report("reg_ack raised with no request");
    end else if (checking && reg_reset_edges >= 4 && reg_ack !== 1'b0) begin
      report($sformatf("reg_ack not low during a reset (rst_core_n %b, rst_reg_n %b)", rst_core_n, rst_reg_n));
    end
    ack_before = reg_ack;
  end

  // --------------------------------------------------------------------------
  // Register accesses
  // --------------------------------------------------------------------------

  bit reg_aligned = 1'b0;
  bit in_reset    = 1'b0;

  task automatic reg_access(input bit we, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int   waited;
    logic ack;

    if (!reg_aligned) begin
      @(posedge clk_reg);
      #DRIVE_DELAY;
    end
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    saturation_raise(we, addr, wdata);

    waited = 0;
    do begin
      @(posedge clk_reg);
      ack   = reg_ack;
      rdata = reg_rdata;
      #DRIVE_DELAY;
      if (!in_reset) waited++;
      if (waited > REG_TIMEOUT) begin
        abort($sformatf("no reg_ack for %s of register 0x%02h", we ? "write" : "read", addr));
        return;
      end
    end while (ack !== 1'b1);
    reg_req = 1'b0;
    saturation_acknowledge(we, addr, rdata);

    waited = 0;
    do begin
      @(posedge clk_reg);
      ack = reg_ack;
      #DRIVE_DELAY;
      waited++;
      if (waited > REG_TIMEOUT) begin
        abort($sformatf("reg_ack stays high after access to register 0x%02h", addr));
        return;
      end
    end while (ack !== 1'b0);
    reg_aligned    = 1'b1;
    progress_cycle = cycle;
  endtask

  task automatic reg_check(input logic [7:0] addr, input logic [31:0] mask,
                           input logic [31:0] want, input logic [31:0] got, input string what);
    if ((got & mask) !== (want & mask))
      report($sformatf("%s of register 0x%02h: expected 0x%08h under mask 0x%08h, got 0x%08h",
                       what, addr, want, mask, got));
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic apply_reset(input bit core, input bit regp, input int length_ns,
                             input logic [31:0] b, input logic [63:0] c);
    logic [31:0] rdata;
    bit          held  = b[2];
    bit          we    = b[3];
    logic [7:0]  addr  = b[15:8];
    int          delay = int'(b[23:16]);

    if (held && !reg_aligned) begin
      @(posedge clk_reg);
      #DRIVE_DELAY;
      reg_aligned = 1'b1;
    end

    fork
      if (held) begin
        reg_access(we, addr, c[31:0], rdata);
        if (!we) reg_check(addr, c[63:32], c[31:0], rdata, "read held across a reset");
      end
      begin
        #(delay + RESET_OFFSET);
        in_reset = 1'b1;
        if (core) begin
          rst_core_n = 1'b0;
          measuring  = 1'b0;
          skip_to_boundary();
        end
        if (regp) rst_reg_n = 1'b0;
        #(length_ns);
        @(posedge clk_reg);
        #DRIVE_DELAY;
        rst_core_n = 1'b1;
        rst_reg_n  = 1'b1;
        in_reset   = 1'b0;
      end
    join
    reg_aligned    = 1'b1;
    progress_cycle = cycle;
  endtask

  // --------------------------------------------------------------------------
  // Input beats
  // --------------------------------------------------------------------------

  task automatic send_beat(input logic [63:0] data, input bit last, input bit user);
    bit accepted;

    if (in_gap_pct > 0 && $urandom_range(99) < in_gap_pct) begin
      s_axis_tvalid = 1'b0;
      repeat (1 + $urandom_range(in_gap_max - 1)) @(posedge clk_core);
      #DRIVE_DELAY;
    end
    s_axis_tdata  = data;
    s_axis_tlast  = last;
    s_axis_tuser  = user;
    s_axis_tvalid = 1'b1;
    do begin
      @(posedge clk_core);
      accepted = rst_core_n && s_axis_tready === 1'b1;
      #DRIVE_DELAY;
    end while (!accepted);
    reg_aligned = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Command sequencer
  // --------------------------------------------------------------------------

  task automatic wait_outputs(input int target, input int limit);
    int waited = 0;
    while (exp_index < target) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        abort($sformatf("timed out waiting for output word %0d, at word %0d", target, exp_index));
        return;
      end
    end
    #DRIVE_DELAY;
    reg_aligned = 1'b0;
  endtask

  task automatic print_figure(input int which);
    real   msps;
    string name;

    name = which == 2 ? "in_msps_short" : "in_msps";
    if (measure_beats == 0) begin
      report($sformatf("no beats accepted while measuring %s", name));
      return;
    end
    msps = 2.0 * measure_beats * 1000.0 / (real'(measure_last - measure_first + 1) * period_ns);
    $display("FIGURE %s %0.3f", name, msps);
    $display("  %0d beats in cycles %0d to %0d", measure_beats, measure_first, measure_last);
    measuring = 1'b0;
  endtask

  task automatic run_commands();
    logic [127:0] word;
    logic [7:0]   op;
    logic [23:0]  a;
    logic [31:0]  b;
    logic [63:0]  c;
    logic [31:0]  rdata;
    int           reads;

    for (pc = 0; pc < CMD_DEPTH && !finished; pc++) begin
      word = commands[pc];
      op   = word[127:120];
      a    = word[119:96];
      b    = word[95:64];
      c    = word[63:0];

      if (op !== OP_BEAT) s_axis_tvalid = 1'b0;

      case (op)
        OP_END: begin
          return;
        end

        OP_WRITE: begin
          reg_access(1'b1, a[7:0], c[31:0], rdata);
        end

        OP_READ: begin
          reg_access(1'b0, a[7:0], 32'h0, rdata);
          reg_check(a[7:0], b, c[31:0], rdata, "read");
        end

        OP_POLL: begin
          reads = 0;
          do begin
            reg_access(1'b0, a[7:0], 32'h0, rdata);
            reads++;
          end while (((rdata & b) !== (c[31:0] & b)) && reads < c[63:32] && !finished);
          if ((rdata & b) !== (c[31:0] & b))
            abort($sformatf("poll of register 0x%02h for 0x%08h under mask 0x%08h gave up after %0d reads, last 0x%08h",
                            a[7:0], c[31:0], b, reads, rdata));
        end

        OP_BEAT: begin
          send_beat(c, a[0], a[1]);
        end

        OP_IDLE: begin
          repeat (int'(a)) begin
            @(posedge clk_core);
            progress_cycle = cycle;
          end
          #DRIVE_DELAY;
          reg_aligned = 1'b0;
        end

        OP_WAIT: begin
          wait_outputs(int'(a), b == 0 ? WATCHDOG : int'(b));
        end

        OP_RST_CORE: apply_reset(1'b1, 1'b0, int'(a), b, c);
        OP_RST_REG:  apply_reset(1'b0, 1'b1, int'(a), b, c);
        OP_RST_BOTH: apply_reset(1'b1, 1'b1, int'(a), b, c);

        OP_STALL: begin
          out_stall_pct = int'(a[7:0]);
          in_gap_pct    = int'(a[15:8]);
          out_stall_max = b[15:0] == 0 ? 1 : int'(b[15:0]);
          in_gap_max    = b[31:16] == 0 ? 1 : int'(b[31:16]);
        end

        OP_MEASURE: begin
          measure_beats = 0;
          measuring     = 1'b1;
        end

        OP_FIGURE: begin
          print_figure(int'(a));
        end

        // The new half period applies from the falling edge after the next
        // rising edge, so no pulse is shorter than the shorter half period.
        OP_CLOCK: begin
          @(posedge clk_reg);
          reg_half = real'(a) / 2000.0;
          #DRIVE_DELAY;
          reg_aligned = 1'b1;
        end

        OP_COVER: begin
          check_cover(int'(a), int'(b));
        end

        default: begin
          abort($sformatf("unknown command 0x%02h at word %0d", op, pc));
        end
      endcase
    end
    abort("command list has no end");
  endtask

  // --------------------------------------------------------------------------
  // Resets and accesses at the slowest clk_core
  // --------------------------------------------------------------------------

  realtime earliest_ack = 0.0;

  // The core end of the handshake leaves reset at the second clk_core edge
  // after the release, and the access then takes six more clk_core edges and
  // four clk_reg edges, so reg_ack cannot be raised before this time.
  task automatic start_ack_bound();
    earliest_ack = 1.0e9;
    fork
      begin
        repeat (8) @(posedge clk_core);
        repeat (4) @(posedge clk_reg);
        earliest_ack = $realtime;
      end
    join_none
  endtask

  // An access requested together with the release of both resets
  task automatic first_access(input logic [7:0] addr, input logic [31:0] wdata);
    int      waited = 0;
    realtime ack_edge;

    reg_we    = 1'b1;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    do begin
      @(posedge clk_reg);
      ack_edge = $realtime;
      #DRIVE_DELAY;
      waited++;
    end while (reg_ack !== 1'b1 && waited <= REG_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      abort($sformatf("no reg_ack for the first write of register 0x%02h", addr));
      return;
    end
    if (ack_edge < earliest_ack)
      report($sformatf("reg_ack of the first access after reset at %0.3f ns, before the fourth clk_reg edge after the eighth clk_core edge",
                       ack_edge));
    else
      $display("first reg_ack after reset at %0.3f ns, none allowed before %0.3f ns", ack_edge, earliest_ack);

    // lowered one edge later, as the register monitor expects
    @(posedge clk_reg);
    #DRIVE_DELAY;
    reg_req = 1'b0;
    waited  = 0;
    do begin
      @(posedge clk_reg);
      #DRIVE_DELAY;
      waited++;
    end while (reg_ack !== 1'b0 && waited <= REG_TIMEOUT);
    if (reg_ack !== 1'b0)
      abort($sformatf("reg_ack stays high after the first write of register 0x%02h", addr));
    reg_aligned = 1'b1;
  endtask

  // Reset of exactly the minimum length, some time after the call
  task automatic pulse_reset(input bit core, input bit regp, input int delay_ns);
    #(delay_ns + RESET_OFFSET);
    in_reset = 1'b1;
    if (core) rst_core_n = 1'b0;
    if (regp) rst_reg_n = 1'b0;
    #(SLOW_RESET_NS);
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    in_reset   = 1'b0;
  endtask

  task automatic read_expect(input logic [7:0] addr, input logic [31:0] want, input string what);
    logic [31:0] rdata;

    reg_access(1'b0, addr, 32'h0, rdata);
    reg_check(addr, 32'hFFFFFFFF, want, rdata, what);
  endtask

  task automatic run_slow_core();
    logic [31:0] rdata;
    realtime     core_edge;
    realtime     reg_offset;

    $display("azdec_tb: test %s, seed %0d, clk_core %0.3f ns", test_name, seed, period_ns);

    #1;
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    checking   = 1'b1;

    // Release halfway between a clk_core edge and the next clk_reg edge. The
    // request toggle then reaches the core before its second edge, which is
    // the case that shows an early release of the core end.
    @(posedge clk_core);
    core_edge = $realtime;
    @(posedge clk_reg);
    reg_offset = $realtime - core_edge;
    if (reg_offset < 1.0 || reg_offset > SLOW_CORE_NS / 2.0 - 1.0) begin
      abort($sformatf("clk_reg edge %0.3f ns after clk_core edge leaves no room for the release", reg_offset));
      return;
    end
    #(SLOW_RESET_NS);
    @(posedge clk_core);
    #(reg_offset / 2.0);
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    start_ack_bound();
    first_access(8'h04, 32'h5A3C_0F01);
    read_expect(8'h04, 32'h5A3C_0F01, "K0 after the first write");
    read_expect(ADDR_ID, ID_VALUE, "ID");

    // Core reset of minimum length with a write in flight. The request is
    // still high at the release, so the write is done once after it.
    fork
      reg_access(1'b1, 8'h05, 32'hC0DE_0005, rdata);
      pulse_reset(1'b1, 1'b0, 120);
    join
    if (s_axis_tready !== 1'b1)
      report("s_axis_tready low after a core reset");
    read_expect(8'h04, 32'h0000_0000, "K0 after a core reset");
    read_expect(8'h05, 32'hC0DE_0005, "K1 written across a core reset");

    // Register port reset alone. The map keeps its contents, and a write
    // raised during the reset is taken after it.
    reg_access(1'b1, 8'h06, 32'h0000_0011, rdata);
    reg_aligned = 1'b0;
    fork
      pulse_reset(1'b0, 1'b1, 0);
      begin
        #(SLOW_RESET_NS / 2);
        reg_access(1'b1, 8'h06, 32'h0000_0066, rdata);
      end
    join
    read_expect(8'h05, 32'hC0DE_0005, "K1 after a register port reset");
    read_expect(8'h06, 32'h0000_0066, "K2 written during a register port reset");

    // Both resets with a write in flight
    fork
      reg_access(1'b1, 8'h08, 32'h0BAD_0008, rdata);
      pulse_reset(1'b1, 1'b1, 120);
    join
    if (s_axis_tready !== 1'b1)
      report("s_axis_tready low after both resets");
    read_expect(8'h05, 32'h0000_0000, "K1 after both resets");
    read_expect(8'h08, 32'h0BAD_0008, "T_START written across both resets");
    repeat (20) @(posedge clk_core);
  endtask

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------

  initial begin
    #0;
    if (test_name == "slow_core") begin
      run_slow_core();
      finish_run();
    end else begin
      run_case_files();
    end
  end

  task automatic run_case_files();
    string       cmd_file;
    string       exp_file;
    int          fd;
    int          rand_state;
    logic [31:0] rdata;

    cmd_file = {case_dir, "/", test_name, "_cmd.hex"};
    exp_file = {case_dir, "/", test_name, "_exp.hex"};
    foreach (commands[i]) commands[i] = '0;
    foreach (expected[i]) expected[i] = '0;
    fd = $fopen(cmd_file, "r");
    if (fd == 0) abort({"cannot open ", cmd_file});
    else $fclose(fd);
    fd = $fopen(exp_file, "r");
    if (fd == 0) abort({"cannot open ", exp_file});
    else $fclose(fd);
    $readmemh(cmd_file, commands);
    $readmemh(exp_file, expected);
    rand_state = $urandom(seed);
    $display("azdec_tb: test %s, seed %0d, clk_core %0.3f ns", test_name, seed, period_ns);

    // power-on reset of both domains
    #1;
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    checking   = 1'b1;
    #300;
    @(posedge clk_reg);
    #DRIVE_DELAY;
    rst_core_n  = 1'b1;
    rst_reg_n   = 1'b1;
    reg_aligned = 1'b1;

    run_commands();
    s_axis_tvalid = 1'b0;
    out_stall_pct = 0;

    // every output arrived, and nothing after
    wait_outputs(last_expected(), WATCHDOG);
    repeat (300) @(posedge clk_core);
    if (exp_op(exp_index) !== OP_END)
      report($sformatf("expected output word %0d (op 0x%02h) never arrived", exp_index, exp_op(exp_index)));

    // the count at rest, exact unless a clear met the stream
    reg_access(1'b0, ADDR_SAT_COUNT, 32'h0, rdata);
    reg_access(1'b0, ADDR_STATUS, 32'h0, rdata);
    $display("saturated transfers %0d (%0d as m_axis_tready rose); %0d reads of SAT_COUNT or STATUS, %0d exact, %0d during a count; %0d clears during a count",
             counted_transfers, ready_rise_transfers, sat_reads, exact_reads, reads_meeting, clears_meeting);
    finish_run();
  endtask

  function automatic int last_expected();
    int index = exp_index;
    while (index < EXP_DEPTH - 1 && exp_op(index) == OP_BEAT) index++;
    return index;
  endfunction

  // Run-time limit
  initial begin
    #20ms;
    abort("run-time limit reached");
  end

endmodule
