// ============================================================================
// xprop_tb.sv  --  control outputs known after reset, four states
// ============================================================================

`timescale 1ns/1ps

module xprop_tb;

    localparam real CORE_PERIOD = 6.45;
    localparam real REG_PERIOD  = 20.0;
    localparam real RESET_NS    = 400.0;
    localparam int  IDLE_CYCLES = 300;
    localparam int  LINES       = 4;
    localparam int  STRIP_LEN   = 64;
    localparam int  TIMEOUT     = 2000;

    localparam logic [7:0]  ADDR_ID        = 8'h00;
    localparam logic [7:0]  ADDR_CONTROL   = 8'h01;
    localparam logic [7:0]  ADDR_STRIP_LEN = 8'h0B;

    // Identifier of the version under test, 0x415A4402 unless +id= gives it
    logic [31:0] id_value = 32'h415A_4402;

    initial void'($value$plusargs("id=%h", id_value));

    // ------------------------------------------------------------------------
    // Clocks and ports
    // ------------------------------------------------------------------------

    logic clk_core = 1'b0;
    logic clk_reg  = 1'b0;

    always #(CORE_PERIOD / 2) clk_core = ~clk_core;

    // The two clocks are asynchronous, so clk_reg starts off the core edges
    initial begin
        #3.1;
        forever #(REG_PERIOD / 2) clk_reg = ~clk_reg;
    end

    logic        rst_core_n    = 1'b0;
    logic        rst_reg_n     = 1'b0;
    logic [63:0] s_axis_tdata  = 64'd0;
    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tlast  = 1'b0;
    logic        s_axis_tuser  = 1'b0;
    logic        m_axis_tready = 1'b0;
    logic        reg_req       = 1'b0;
    logic        reg_we        = 1'b0;
    logic [7:0]  reg_addr      = 8'd0;
    logic [31:0] reg_wdata     = 32'd0;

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
        .scan_in       (16'd0),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Control output monitor
    // ------------------------------------------------------------------------

    bit checking      = 1'b0;
    int core_cycles   = 0;
    int reg_cycles    = 0;
    int unknown_count = 0;
    int beats_out     = 0;

    task automatic unknown(string name, logic value);
        unknown_count++;
        if (unknown_count <= 10) $display("%t: %s is %b", $time, name, value);
    endtask

    // Outputs are sampled half a period after each rising edge
    always @(negedge clk_core) begin
        if (checking) begin
            core_cycles++;
            if ($isunknown(s_axis_tready)) unknown("s_axis_tready", s_axis_tready);
            if ($isunknown(m_axis_tvalid)) unknown("m_axis_tvalid", m_axis_tvalid);
            if ($isunknown(m_axis_tlast))  unknown("m_axis_tlast",  m_axis_tlast);
            if ($isunknown(m_axis_tuser))  unknown("m_axis_tuser",  m_axis_tuser);
        end
    end

    always @(negedge clk_reg) begin
        if (checking) begin
            reg_cycles++;
            if ($isunknown(reg_ack)) unknown("reg_ack", reg_ack);
        end
    end

    always @(posedge clk_core) if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) beats_out++;

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------

    int errors = 0;

    task automatic reg_access(input bit we, input logic [7:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata);
        int waited = 0;
        @(posedge clk_reg);
        #1;
        reg_we    = we;
        reg_addr  = addr;
        reg_wdata = wdata;
        reg_req   = 1'b1;
        do begin
            @(posedge clk_reg);
            rdata = reg_rdata;
            waited++;
        end while (reg_ack !== 1'b1 && waited < TIMEOUT);
        #1;
        reg_req = 1'b0;
        do begin
            @(posedge clk_reg);
            waited++;
        end while (reg_ack !== 1'b0 && waited < TIMEOUT);
        if (waited >= TIMEOUT) begin
            errors++;
            $display("%t: no complete handshake for register 0x%02h", $time, addr);
        end
    endtask

    // ------------------------------------------------------------------------
    // Input stream
    // ------------------------------------------------------------------------

    task automatic send_beat(input logic [63:0] data, input bit first, input bit last);
        int waited = 0;
        s_axis_tdata  = data;
        s_axis_tuser  = first;
        s_axis_tlast  = last;
        s_axis_tvalid = 1'b1;
        do begin
            @(posedge clk_core);
            waited++;
        end while (s_axis_tready !== 1'b1 && waited < TIMEOUT);
        #1;
        s_axis_tvalid = 1'b0;
        s_axis_tuser  = 1'b0;
        s_axis_tlast  = 1'b0;
        if (waited >= TIMEOUT) begin
            errors++;
            $display("%t: input beat not taken", $time);
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    logic [31:0] rdata;
    logic [31:0] seed = 32'h2545_f491;

    initial begin
        $timeformat(-9, 2, " ns", 10);

        // Both resets low from power-up, released apart from any edge
        #(RESET_NS);
        rst_reg_n = 1'b1;
        #(2.3 * CORE_PERIOD);
        rst_core_n = 1'b1;
        checking   = 1'b1;

        // Idle, with the output stream stalled
        repeat (IDLE_CYCLES) @(posedge clk_core);

        // Register access
        reg_access(1'b0, ADDR_ID, 32'd0, rdata);
        if (rdata !== id_value) begin
            errors++;
            $display("ID read 0x%08h, expected 0x%08h", rdata, id_value);
        end
        reg_access(1'b1, ADDR_STRIP_LEN, STRIP_LEN, rdata);
        reg_access(1'b0, ADDR_STRIP_LEN, 32'd0, rdata);
        if (rdata !== STRIP_LEN) begin
            errors++;
            $display("STRIP_LEN read 0x%08h, expected %0d", rdata, STRIP_LEN);
        end
        reg_access(1'b1, ADDR_CONTROL, 32'd1, rdata);
        repeat (100) @(posedge clk_core);

        // One burst of short lines
        m_axis_tready = 1'b1;
        @(posedge clk_core);
        #1;
        for (int line = 0; line < LINES; line++) begin
            for (int beat = 0; beat < STRIP_LEN / 2; beat++) begin
                seed = seed ^ (seed << 13);
                seed = seed ^ (seed >> 17);
                seed = seed ^ (seed << 5);
                send_beat({seed, ~seed}, line == 0 && beat == 0, beat == STRIP_LEN / 2 - 1);
            end
        end
        repeat (IDLE_CYCLES) @(posedge clk_core);

        $display("xprop: %0d core and %0d register cycles checked, %0d output beats, %0d unknown, %0d errors",
                 core_cycles, reg_cycles, beats_out, unknown_count, errors);
        if (unknown_count || errors) $error("control outputs unknown or sequence failed");
        $finish;
    end

endmodule
