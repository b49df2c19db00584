// ============================================================================
// azdec_reset_tb.sv  --  resets in every cycle of a register access
// ============================================================================

`timescale 1ns / 1ps

module azdec_reset_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam int  CORE_START_PS  = 500;
  localparam int  REG_START_PS   = 4213;
  localparam real MIN_RESET_NS   = 250.0;
  localparam real POWER_ON_NS    = 300.0;
  localparam real DRIVE_DELAY    = 0.2;
  localparam int  REG_TIMEOUT    = 100;      // clk_reg cycles
  localparam int  MAX_ERRORS     = 5;

  // No clk_reg edge, reset edge or bus change falls on the 50 ps grid of the
  // clk_core rising edges, so none shares a time step with one of them. The
  // phases are spread over the clk_core period, each at an offset of its own
  // from that grid.
  localparam real ASSERT_DELAY   = 0.537;
  localparam int  PHASE_COUNT    = 8;
  localparam int  PHASE_OFFSET_PS [PHASE_COUNT] = '{311, 317, 323, 329, 341, 347, 359, 371};
  localparam int  GRID_PS        = 50;

  // Run settings, from plusargs
  function automatic int plusarg_int(input string name, input int fallback);
    int value;
    return $value$plusargs({name, "=%d"}, value) ? value : fallback;
  endfunction

  function automatic real plusarg_real(input string name, input real fallback);
    real value;
    return $value$plusargs({name, "=%f"}, value) ? value : fallback;
  endfunction

  // Reset minimum of the specification, rounded up to the next ns
  function automatic real minimum_reset_ns(input int core_ps, input int reg_ps);
    longint cycles_ps = 9 * longint'(core_ps) + 9 * longint'(reg_ps);
    real    cycles_ns = real'((cycles_ps + 999) / 1000);
    return cycles_ns > MIN_RESET_NS ? cycles_ns : MIN_RESET_NS;
  endfunction

  int  core_period_ps = plusarg_int("core_period_ps", 6450);
  int  reg_period_ps  = plusarg_int("reg_period_ps", 2 * plusarg_int("reg_half_ps", 10000));
  int  reg_half_ps;
  real reset_ns;

  localparam int  KIND_CORE = 0;
  localparam int  KIND_REG  = 1;
  localparam int  KIND_BOTH = 2;
  localparam string KIND_NAME [3] = '{"rst_core_n", "rst_reg_n", "both"};

  localparam logic [7:0]  ADDR_ID        = 8'h00;
  localparam logic [7:0]  ADDR_STATUS    = 8'h02;
  localparam logic [7:0]  ADDR_STRIP_LEN = 8'h0B;
  localparam logic [7:0]  ADDR_BANK      = 8'h0C;
  localparam logic [31:0] ID_VALUE       = 32'h415A4402;

  // Registers that hold state, in the order of the map
  localparam int MAP_COUNT = 41;

  function automatic logic [7:0] map_addr(input int index);
    logic [7:0] plain [9] = '{8'h02, 8'h04, 8'h05, 8'h06, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C};
    return index < 9 ? plain[index] : 8'h10 + 8'(index - 9);
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic clk_core = 1'b0;
  logic clk_reg  = 1'b0;
  real  reg_stretch = 0.0;

  initial begin
    #(CORE_START_PS / 1000.0);
    forever begin
      clk_core = 1'b1;
      #(core_period_ps / 2000.0);
      clk_core = 1'b0;
      #(core_period_ps / 2000.0);
    end
  end

  // The low phase of clk_reg is stretched to set the phase between the
  // clocks at the start of a case. clk_reg may run slower than 50 MHz.
  initial begin
    #(REG_START_PS / 1000.0);
    forever begin
      clk_reg = 1'b1;
      #(reg_half_ps / 1000.0);
      clk_reg = 1'b0;
      #(reg_half_ps / 1000.0);
      if (reg_stretch > 0.0) begin
        #(reg_stretch);
        reg_stretch = 0.0;
      end
    end
  end

  longint core_edges = 0;
  longint reg_edges  = 0;

  always @(posedge clk_core) core_edges++;
  always @(posedge clk_reg)  reg_edges++;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic        rst_core_n = 1'b1;
  logic        rst_reg_n  = 1'b1;
  logic        reg_req    = 1'b0;
  logic        reg_we     = 1'b0;
  logic [7:0]  reg_addr   = '0;
  logic [31:0] reg_wdata  = '0;
  logic        m_axis_tready = 1'b0;
  bit          beat_held     = 1'b0;
  logic [65:0] beat_value;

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
    .s_axis_tdata  (64'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (1'b0),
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

  int    errors   = 0;
  bit    checking = 1'b0;
  string context_text = "power-on";

  task automatic finish_run();
    if (errors == 0) begin
      $display("RESET BENCH PASS");
      $finish;
    end
    $display("RESET BENCH FAIL (%0d errors)", errors);
    $fatal(1, "azdec_reset_tb failed");
  endtask

  task automatic report(input string message);
    errors++;
    $display("ERROR at %0.3f ns (%s): %s", $realtime, context_text, message);
    if (errors >= MAX_ERRORS) finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Register map mirror
  // --------------------------------------------------------------------------

  logic [31:0] mirror [256];

  function automatic logic [31:0] read_mask(input logic [7:0] addr);
    if (addr == ADDR_STRIP_LEN) return 32'h0000_03FF;
    if (addr == ADDR_BANK)      return 32'h0000_0001;
    if (addr[7:4] == 4'h1 || addr[7:4] == 4'h2) return 32'h0000_FFFF;
    return 32'hFFFF_FFFF;
  endfunction

  function automatic bit strip_len_legal(input logic [31:0] value);
    return value[31:10] == 0 && value[0] == 1'b0 && value[9:0] >= 64 && value[9:0] <= 512;
  endfunction

  function automatic logic [31:0] reset_value(input logic [7:0] addr);
    return addr == ADDR_STRIP_LEN ? 32'd512 : 32'd0;
  endfunction

  task automatic mirror_reset();
    for (int index = 0; index < MAP_COUNT; index++)
      mirror[map_addr(index)] = reset_value(map_addr(index));
  endtask

  function automatic bit mapped(input logic [7:0] addr);
    for (int index = 0; index < MAP_COUNT; index++)
      if (map_addr(index) == addr) return 1'b1;
    return 1'b0;
  endfunction

  task automatic mirror_write(input logic [7:0] addr, input logic [31:0] data);
    if (addr == ADDR_STATUS) begin
      mirror[addr][12:8] = mirror[addr][12:8] & ~data[12:8];
    end else if (addr == ADDR_STRIP_LEN) begin
      if (strip_len_legal(data)) mirror[addr] = data;
      else                       mirror[ADDR_STATUS][8] = 1'b1;
    end else if (mapped(addr)) begin
      mirror[addr] = data & read_mask(addr);
    end
  endtask

  function automatic logic [31:0] mirror_read(input logic [7:0] addr);
    if (addr == ADDR_ID) return ID_VALUE;
    return mapped(addr) ? mirror[addr] : 32'd0;
  endfunction

  // Register values as held in the design
  function automatic logic [31:0] held_value(input logic [7:0] addr);
    case (addr)
      ADDR_STATUS:    return dut.u_regs.status_word;
      8'h04:          return dut.u_regs.k0_q;
      8'h05:          return dut.u_regs.k1_q;
      8'h06:          return dut.u_regs.k2_q;
      8'h08:          return dut.u_regs.t_start_q;
      8'h09:          return dut.u_regs.dt_q;
      8'h0A:          return dut.u_regs.t_out_start_q;
      ADDR_STRIP_LEN: return {22'd0, dut.u_regs.strip_len_q};
      ADDR_BANK:      return {31'd0, dut.u_regs.bank_q};
      default: begin
        if (addr[7:4] == 4'h1) return {16'd0, dut.u_regs.bank0_q[16*addr[3:0] +: 16]};
        if (addr[7:4] == 4'h2) return {16'd0, dut.u_regs.bank1_q[16*addr[3:0] +: 16]};
        return 32'd0;
      end
    endcase
  endfunction

  task automatic check_map(input bit against_reset, input string when);
    logic [7:0]  addr;
    logic [31:0] want;
    for (int index = 0; index < MAP_COUNT; index++) begin
      addr = map_addr(index);
      want = against_reset ? reset_value(addr) : mirror[addr];
      if (held_value(addr) !== want)
        report($sformatf("%s: register 0x%02h holds 0x%08h, expected 0x%08h%s",
                         when, addr, held_value(addr), want, against_reset ? " (reset value)" : ""));
    end
  endtask

  // Random legal values are loaded straight into the map, because a load
  // through the port would take 41 accesses in every case. An output beat
  // held by back-pressure is loaded too.
  task automatic load_random_state();
    logic [7:0]  addr;
    logic [31:0] value;
    for (int index = 0; index < MAP_COUNT; index++) begin
      addr  = map_addr(index);
      value = $urandom;
      if (addr == ADDR_STRIP_LEN) value = 64 + 2 * $urandom_range(224);
      if (addr == ADDR_STATUS)    value = {19'd0, 5'($urandom), 8'd0};
      mirror[addr] = value & read_mask(addr);
    end
    dut.u_regs.sticky        = mirror[ADDR_STATUS][12:8];
    dut.u_regs.k0_q          = mirror[8'h04];
    dut.u_regs.k1_q          = mirror[8'h05];
    dut.u_regs.k2_q          = mirror[8'h06];
    dut.u_regs.t_start_q     = mirror[8'h08];
    dut.u_regs.dt_q          = mirror[8'h09];
    dut.u_regs.t_out_start_q = mirror[8'h0A];
    dut.u_regs.strip_len_q   = mirror[ADDR_STRIP_LEN][9:0];
    dut.u_regs.bank_q        = mirror[ADDR_BANK][0];
    for (int tap = 0; tap < 16; tap++) begin
      dut.u_regs.bank0_q[16*tap +: 16] = mirror[8'h10 + tap][15:0];
      dut.u_regs.bank1_q[16*tap +: 16] = mirror[8'h20 + tap][15:0];
    end

    beat_held                = 1'b1;
    beat_value               = {$urandom, $urandom, $urandom};
    dut.u_out.m_axis_tvalid  = 1'b1;
    dut.u_out.m_axis_tuser   = beat_value[65];
    dut.u_out.m_axis_tlast   = beat_value[64];
    dut.u_out.m_axis_tdata   = beat_value[63:0];
  endtask

  // --------------------------------------------------------------------------
  // Requests, accesses and acknowledges
  // --------------------------------------------------------------------------

  logic        request_we;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  bit          request_live   = 1'b0;
  bit          request_served = 1'b1;
  bit          request_acked  = 1'b0;
  logic [31:0] read_expected;
  int          map_check      = 0;

  localparam int CHECK_NONE   = 0;
  localparam int CHECK_MIRROR = 1;
  localparam int CHECK_RESET  = 2;

  task automatic raise_request(input bit we, input logic [7:0] addr, input logic [31:0] wdata);
    reg_we         = we;
    reg_addr       = addr;
    reg_wdata      = wdata;
    reg_req        = 1'b1;
    request_we     = we;
    request_addr   = addr;
    request_wdata  = wdata;
    request_live   = 1'b1;
    request_served = 1'b0;
    request_acked  = 1'b0;
  endtask

  // The bus is free once the request is low, so it takes random values
  task automatic drop_request();
    reg_req      = 1'b0;
    request_live = 1'b0;
    reg_we       = 1'($urandom);
    reg_addr     = 8'($urandom);
    reg_wdata    = $urandom;
  endtask

  // Accesses as the core performs them
  int strobes = 0;

  always @(posedge clk_core) begin
    if (checking && dut.access === 1'b1) begin
      strobes++;
      if ({dut.access_we, dut.access_addr, dut.access_wdata} !== {request_we, request_addr, request_wdata})
        report($sformatf("access not requested: %s of 0x%02h, data 0x%08h",
                         dut.access_we ? "write" : "read", dut.access_addr, dut.access_wdata));
      else if (request_served)
        report($sformatf("access repeated: %s of 0x%02h", request_we ? "write" : "read", request_addr));
      request_served = 1'b1;
      if (map_check != CHECK_NONE) check_map(map_check == CHECK_RESET, "first access after the reset");
      map_check = CHECK_NONE;
      if (dut.access_we) mirror_write(dut.access_addr, dut.access_wdata);
      else               read_expected = mirror_read(dut.access_addr);
    end
  end

  // The core reset reaches the clk_reg end of the handshake through a
  // synchronizer. Under rst_core_n alone reg_ack may therefore stay high, or
  // rise for an access performed before the reset, until the third clk_reg
  // edge after the assertion, and is low from then on.
  int core_reset_reg_edges = 0;

  function automatic bit ack_window();
    return !rst_core_n && rst_reg_n && core_reset_reg_edges < 3;
  endfunction

  // Outputs held low by the resets
  task automatic check_reset_outputs(input string when);
    if (!rst_core_n && {s_axis_tready, m_axis_tvalid} !== 2'b00)
      report($sformatf("%s with rst_core_n low: s_axis_tready %b, m_axis_tvalid %b",
                       when, s_axis_tready, m_axis_tvalid));
    if (!rst_core_n && reg_ack !== 1'b0 && !ack_window())
      report($sformatf("%s with rst_core_n low: reg_ack %b", when, reg_ack));
    if (!rst_reg_n && reg_ack !== 1'b0)
      report($sformatf("%s with rst_reg_n low: reg_ack %b", when, reg_ack));
    if (!rst_reg_n && rst_core_n && s_axis_tready !== 1'b1)
      report($sformatf("%s with rst_reg_n alone low: s_axis_tready %b", when, s_axis_tready));
  endtask

  logic ack_before = 1'b0;

  always @(posedge clk_reg) begin
    if (checking && reg_ack === 1'b1 && ack_before !== 1'b1) begin
      if (!request_live && !(ack_window() && request_served))
        report("reg_ack raised with no request");
      else if (!request_served)
        report($sformatf("reg_ack raised before the access to 0x%02h was performed", request_addr));
      else if (request_acked)
        report("reg_ack raised twice for one request");
      request_acked = 1'b1;
    end
    ack_before = reg_ack;
    if (checking) check_reset_outputs("clk_reg edge");
    if (!rst_core_n) core_reset_reg_edges++;
  end

  always @(posedge clk_core) if (checking) check_reset_outputs("clk_core edge");

  // Neither reset changes the other domain's end of the handshake between
  // that domain's clock edges: at rst_reg_n alone the core's access strobe
  // keeps its value, and at rst_core_n alone reg_ack and reg_rdata keep theirs.
  logic        strobe_at_assert;
  logic        ack_at_assert;
  logic [31:0] rdata_at_assert;

  always @(negedge rst_core_n) core_reset_reg_edges = 0;

  // An output beat waits on m_axis_tready until a core reset
  always @(posedge clk_core) begin
    if (checking && rst_core_n) begin
      if (m_axis_tvalid !== beat_held)
        report($sformatf("m_axis_tvalid %b, expected %b", m_axis_tvalid, beat_held));
      else if (beat_held && {m_axis_tuser, m_axis_tlast, m_axis_tdata} !== beat_value)
        report("output beat changed while m_axis_tready was low");
    end
  end

  always @(negedge rst_core_n or negedge rst_reg_n) begin
    strobe_at_assert = dut.access;
    ack_at_assert    = reg_ack;
    rdata_at_assert  = reg_rdata;
    #0.05;
    if (checking) begin
      check_reset_outputs("reset asserted");
      if (!rst_reg_n && rst_core_n && dut.access !== strobe_at_assert)
        report($sformatf("access strobe changed from %b to %b at the assertion of rst_reg_n alone",
                         strobe_at_assert, dut.access));
      if (!rst_core_n && rst_reg_n &&
          (reg_ack !== ack_at_assert || (ack_at_assert === 1'b1 && reg_rdata !== rdata_at_assert)))
        report($sformatf("reg_ack and reg_rdata changed from %b, 0x%08h to %b, 0x%08h at the assertion of rst_core_n alone",
                         ack_at_assert, rdata_at_assert, reg_ack, reg_rdata));
    end
  end

  // A whole access from the next clk_reg edge on. Returns the read data.
  task automatic wait_acknowledge(output logic [31:0] rdata, output bit done);
    logic ack;
    int   waited = 0;
    done = 1'b0;
    do begin
      @(posedge clk_reg);
      ack   = reg_ack;
      rdata = reg_rdata;
      #DRIVE_DELAY;
      if (++waited > REG_TIMEOUT) begin
        report($sformatf("no reg_ack for the access to 0x%02h", request_addr));
        drop_request();
        return;
      end
    end while (ack !== 1'b1);
    drop_request();

    waited = 0;
    do begin
      @(posedge clk_reg);
      ack = reg_ack;
      #DRIVE_DELAY;
      if (++waited > REG_TIMEOUT) begin
        report("reg_ack stays high after reg_req is lowered");
        return;
      end
    end while (ack !== 1'b0);
    done = 1'b1;
  endtask

  task automatic port_access(input bit we, input logic [7:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata);
    bit done;
    @(posedge clk_reg);
    #DRIVE_DELAY;
    raise_request(we, addr, wdata);
    wait_acknowledge(rdata, done);
    if (done && !we && rdata !== read_expected)
      report($sformatf("read of 0x%02h gave 0x%08h, expected 0x%08h", addr, rdata, read_expected));
  endtask

  // --------------------------------------------------------------------------
  // Case set-up
  // --------------------------------------------------------------------------

  // Ends at a clk_reg edge, plus the drive delay, that is followed by a
  // clk_core edge exactly phase_ps later.
  task automatic align_phase(input int phase_ps);
    longint edge_ps;
    longint stretch_ps;
    @(negedge clk_reg);
    edge_ps    = longint'($realtime * 1000.0) + reg_half_ps;
    stretch_ps = (longint'(CORE_START_PS) - phase_ps - edge_ps) % core_period_ps;
    if (stretch_ps < 0) stretch_ps += core_period_ps;
    reg_stretch = stretch_ps / 1000.0;
    @(posedge clk_reg);
    #DRIVE_DELAY;
  endtask

  // Reads may also take ID. The write after a reset skips STATUS, whose
  // bits clear on a write of 1 and would not read back.
  function automatic logic [7:0] random_addr(input bit we, input bit read_back = 1'b0);
    int pick = $urandom_range(we ? MAP_COUNT - 1 : MAP_COUNT, read_back ? 1 : 0);
    return pick == MAP_COUNT ? ADDR_ID : map_addr(pick);
  endfunction

  function automatic logic [31:0] random_data(input logic [7:0] addr, input bit legal);
    if (addr == ADDR_STRIP_LEN && (legal || $urandom_range(1) == 0)) return 64 + 2 * $urandom_range(224);
    return $urandom;
  endfunction

  // Edges from the raise of reg_req to the rise and the fall of reg_ack
  int ack_reg_cycles;
  int done_reg_cycles;
  int done_core_cycles;

  task automatic measure_transfer(input int phase_ps, input bit we);
    logic [7:0]  addr = random_addr(we);
    logic [31:0] rdata;
    longint      start_reg;
    longint      start_core;
    realtime     start;
    bit          done;

    load_random_state();
    align_phase(phase_ps);
    start      = $realtime - DRIVE_DELAY;
    start_reg  = reg_edges;
    start_core = core_edges;
    raise_request(we, addr, random_data(addr, 1'b0));
    // The timing branch is stopped when no acknowledge comes, so that the
    // bench carries on to its error limit.
    fork
      begin
        wait_acknowledge(rdata, done);
        if (!done) disable timing;
      end
      begin : timing
        @(posedge clk_core);
        if (longint'(($realtime - start) * 1000.0) != phase_ps)
          report($sformatf("clock phase %0.3f ns, wanted %0.3f ns", $realtime - start, phase_ps / 1000.0));
        @(posedge reg_ack);
        ack_reg_cycles = int'(reg_edges - start_reg);
        @(negedge reg_ack);
        done_reg_cycles  = int'(reg_edges - start_reg);
        done_core_cycles = int'(core_edges - start_core);
      end
    join
    if (done && !we && rdata !== read_expected)
      report($sformatf("read of 0x%02h gave 0x%08h, expected 0x%08h", addr, rdata, read_expected));
    check_map(1'b0, "after an access without reset");
  endtask

  // --------------------------------------------------------------------------
  // One case
  // --------------------------------------------------------------------------

  int case_count  [3] = '{0, 0, 0};
  int held_count  [3] = '{0, 0, 0};
  int reg_covered [3] = '{-1, -1, -1};
  int core_covered[3] = '{-1, -1, -1};

  task automatic pulse_reset(input int kind);
    if (kind != KIND_REG) begin
      rst_core_n = 1'b0;
      beat_held  = 1'b0;
      mirror_reset();
    end
    if (kind != KIND_CORE) rst_reg_n = 1'b0;
    #(reset_ns);
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
  endtask

  // The master either lowers reg_req at its first clk_reg edge in the reset
  // or holds it through the reset. A request still high at the release is
  // a new one, performed and acknowledged once. Otherwise a write, or a read
  // of ID, is raised as the reset ends. The read catches a stale return,
  // which would carry the read data of the access lost in the reset.
  localparam int AFTER_WRITE = 0;
  localparam int AFTER_READ  = 1;
  localparam int AFTER_HELD  = 2;
  localparam string AFTER_NAME [3] = '{"write after", "read after", "held"};

  task automatic run_case(input int kind, input bit we, input int phase_ps, input bit on_core,
                          input int index, input int after);
    logic [7:0]  addr      = random_addr(we);
    logic [7:0]  next_addr = random_addr(1'b1, 1'b1);
    logic [31:0] next_data;
    logic [31:0] rdata;
    int          strobes_at_release;
    bit          waiting;
    bit          done;

    context_text = $sformatf("%s at %s cycle %0d of a %s, %s, phase %0.3f ns", KIND_NAME[kind],
                             on_core ? "clk_core" : "clk_reg", index, we ? "write" : "read",
                             AFTER_NAME[after], phase_ps / 1000.0);
    while (next_addr == addr) next_addr = random_addr(1'b1, 1'b1);
    next_data = random_data(next_addr, 1'b1);

    load_random_state();
    align_phase(phase_ps);
    raise_request(we, addr, random_data(addr, 1'b0));
    waiting = 1'b1;
    fork
      begin
        if (on_core) begin
          repeat (index) @(posedge clk_core);
          #ASSERT_DELAY;
        end else if (index == 0) begin
          #(ASSERT_DELAY - DRIVE_DELAY);
        end else begin
          repeat (index) @(posedge clk_reg);
          #ASSERT_DELAY;
        end
        pulse_reset(kind);
      end
      begin
        logic ack;
        forever begin
          @(posedge clk_reg);
          ack   = reg_ack;
          rdata = reg_rdata;
          #DRIVE_DELAY;
          if (!(rst_core_n && rst_reg_n)) break;
          if (waiting && ack === 1'b1) begin
            if (!we && rdata !== read_expected)
              report($sformatf("read of 0x%02h gave 0x%08h, expected 0x%08h", addr, rdata, read_expected));
            drop_request();
            waiting = 1'b0;
          end
        end
        if (waiting && after != AFTER_HELD) drop_request();
      end
    join

    // First access after the reset
    map_check          = kind == KIND_REG ? CHECK_MIRROR : CHECK_RESET;
    strobes_at_release = strobes;
    if (waiting && after == AFTER_HELD) begin
      request_served = 1'b0;
      request_acked  = 1'b0;
      held_count[kind]++;
    end else if (after == AFTER_READ) begin
      raise_request(1'b0, addr == ADDR_ID ? ADDR_STRIP_LEN : ADDR_ID, $urandom);
    end else begin
      raise_request(1'b1, next_addr, next_data);
    end
    wait_acknowledge(rdata, done);
    if (done && strobes - strobes_at_release != 1)
      report($sformatf("%0d accesses performed for the first request after the reset",
                       strobes - strobes_at_release));
    if (done && !request_we && rdata !== read_expected)
      report($sformatf("first read after the reset, of 0x%02h, gave 0x%08h, expected 0x%08h",
                       request_addr, rdata, read_expected));
    if (map_check != CHECK_NONE) report("first request after the reset not performed");
    map_check = CHECK_NONE;

    // Write and read back
    if (after == AFTER_READ) port_access(1'b1, next_addr, next_data, rdata);
    if (request_addr == next_addr) begin
      port_access(1'b0, next_addr, $urandom, rdata);
      if (rdata !== (next_data & read_mask(next_addr)))
        report($sformatf("write of 0x%08h to 0x%02h after the reset reads back 0x%08h",
                         next_data, next_addr, rdata));
    end else begin
      port_access(1'b0, request_addr, $urandom, rdata);
    end
    check_map(1'b0, "end of case");

    case_count[kind]++;
    if (on_core) core_covered[kind] = index > core_covered[kind] ? index : core_covered[kind];
    else         reg_covered[kind]  = index > reg_covered[kind]  ? index : reg_covered[kind];
  endtask

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------

  int phase_ps [PHASE_COUNT];

  task automatic check_settings();
    real minimum = minimum_reset_ns(core_period_ps, reg_period_ps);
    if (core_period_ps <= 0 || core_period_ps % GRID_PS != 0)
      report($sformatf("clk_core period of %0d ps is not a positive multiple of %0d ps", core_period_ps, GRID_PS));
    if (reg_period_ps <= 0 || reg_period_ps % (2 * GRID_PS) != 0)
      report($sformatf("clk_reg period of %0d ps is not a positive multiple of %0d ps", reg_period_ps, 2 * GRID_PS));
    if (reset_ns < minimum)
      report($sformatf("reset of %0.1f ns is shorter than the minimum of %0.0f ns", reset_ns, minimum));
    if (errors > 0) finish_run();

    // Phases spread evenly over the clk_core period
    foreach (phase_ps[index]) begin
      phase_ps[index] = index * core_period_ps / PHASE_COUNT / GRID_PS * GRID_PS + PHASE_OFFSET_PS[index];
      if (phase_ps[index] >= core_period_ps)
        report($sformatf("phase of %0d ps does not fit in the clk_core period", phase_ps[index]));
    end
    if (errors > 0) finish_run();
  endtask

  initial begin
    int          seed;
    int          ack_first;
    logic [31:0] rdata;

    seed      = 1;
    ack_first = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    reg_half_ps = reg_period_ps / 2;
    reset_ns    = plusarg_real("reset_ns", minimum_reset_ns(core_period_ps, reg_period_ps));
    $display("azdec_reset_tb: seed %0d, clk_core period %0d ps, clk_reg period %0d ps, reset %0.0f ns (minimum %0.0f ns)",
             seed, core_period_ps, reg_period_ps, reset_ns, minimum_reset_ns(core_period_ps, reg_period_ps));
    context_text = "settings";
    check_settings();
    context_text = "power-on";

    // Power-on reset of both domains from the random start. The pins stay
    // high until the reset synchronizers have filled with ones, so that their
    // outputs fall at the assertion. Without that fall a flop behind a gated
    // clock is never cleared in simulation.
    repeat (3) @(posedge clk_reg);
    while (core_edges < 3) @(posedge clk_reg);
    #DRIVE_DELAY;
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    #(reset_ns > POWER_ON_NS ? reset_ns : POWER_ON_NS);
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    repeat (4) @(posedge clk_reg);
    mirror_reset();
    checking = 1'b1;
    check_map(1'b1, "after power-on reset");
    port_access(1'b0, ADDR_ID, 32'd0, rdata);

    // A reset in every cycle of an access, at each phase
    foreach (phase_ps[phase]) begin
      for (int access = 0; access < 2; access++) begin
        bit we;
        we = access == 0;
        context_text = $sformatf("access without reset, phase %0.3f ns", phase_ps[phase] / 1000.0);
        measure_transfer(phase_ps[phase], we);
        ack_first = ack_reg_cycles > ack_first ? ack_reg_cycles : ack_first;
        $display("phase %0.3f ns, %s: reg_ack rises at clk_reg edge %0d and falls at %0d, clk_core edge %0d",
                 phase_ps[phase] / 1000.0, we ? "write" : "read ", ack_reg_cycles, done_reg_cycles,
                 done_core_cycles);
        for (int kind = 0; kind < 3; kind++) begin
          for (int after = 0; after < 3; after++) begin
            for (int index = 0; index < done_reg_cycles; index++)
              run_case(kind, we, phase_ps[phase], 1'b0, index, after);
            for (int index = 1; index <= done_core_cycles; index++)
              run_case(kind, we, phase_ps[phase], 1'b1, index, after);
          end
        end
      end
    end

    $display("cases: %s %0d, %s %0d, %s %0d; reset at clk_reg cycles 0 to %0d and clk_core cycles 1 to %0d of each access (reg_ack high from clk_reg cycle %0d); %0d phases, reads and writes; first access after the reset a write, a read or the held request (%0d held); %0.1f us simulated",
             KIND_NAME[KIND_CORE], case_count[KIND_CORE], KIND_NAME[KIND_REG], case_count[KIND_REG],
             KIND_NAME[KIND_BOTH], case_count[KIND_BOTH], reg_covered[KIND_CORE], core_covered[KIND_CORE],
             ack_first, PHASE_COUNT, held_count[KIND_CORE] + held_count[KIND_REG] + held_count[KIND_BOTH],
             $realtime / 1000.0);
    finish_run();
  end

  // Run-time limit. It grows with the square of the clk_reg period, because
  // both the cycles of an access and the length of a case grow with it.
  initial begin
    real reg_scale;
    real core_scale;
    reg_scale  = reg_period_ps > 20000 ? reg_period_ps / 20000.0 : 1.0;
    core_scale = core_period_ps > 6450 ? core_period_ps / 6450.0 : 1.0;
    #(20.0e6 * reg_scale * reg_scale * core_scale);
    report("run-time limit reached");
    finish_run();
  end

endmodule
