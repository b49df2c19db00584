// ============================================================================
// azdec_line_ctrl.v  --  pair address, line count, bursts and zero-fill
// ============================================================================

`default_nettype none

module azdec_line_ctrl (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        advance,

    // Head of the input buffer
    input  wire        in_valid,
    input  wire [63:0] in_data,
    input  wire        in_last,
    input  wire        in_user,
    output wire        in_ready,

    // Armed set
    input  wire        armed,
    input  wire        busy,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [9:0]  armed_strip_len,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        armed_bank,

    // Pair beat: marks in bits 2:0 (first pair, last pair, first pair of the
    // first output line), address 10:3, bank 11, r 13:12, q mod 4 15:14,
    // slot starts 19:16, complete 20, completed slot 22:21
    output reg         beat_valid,
    output reg  [63:0] beat_data,
    output reg  [22:0] beat_control,

    // Seed and status pulses
    output wire        activate,
    output wire        line_start,
    output wire        out_line_start,
    output wire        evt_short_line,
    output wire        evt_long_line,
    output wire        evt_dropped
);

    // ------------------------------------------------------------------------
    // Line state
    // ------------------------------------------------------------------------

    reg        in_burst;
    reg        filling;
    reg        excess;
    reg        first_line;
    reg        first_group;
    reg [7:0]  pair;
    reg [3:0]  line;
    reg [7:0]  last_pair;
    reg        bank;

    wire       mid_line = in_burst & (pair != 8'd0);

    // ------------------------------------------------------------------------
    // Decision
    // ------------------------------------------------------------------------

    wire head        = advance & in_valid & ~filling;
    wire user_head   = head & in_user;
    wire plain_head  = head & ~in_user;
    wire cut_line    = user_head & mid_line;
    wire burst_head  = user_head & ~mid_line;
    wire start_burst = burst_head & armed & ~busy;
    wire drop_burst  = burst_head & ~armed;
    wire drop_plain  = plain_head & ~in_burst;
    wire drop_excess = plain_head & in_burst & excess;
    wire take_pair   = plain_head & in_burst & ~excess;
    wire fill_pair   = (advance & filling) | cut_line;

    assign in_ready = start_burst | drop_burst | drop_plain | drop_excess | take_pair;

    wire emit = start_burst | take_pair | fill_pair;

    // ------------------------------------------------------------------------
    // Pair and its control
    // ------------------------------------------------------------------------

    wire [7:0] emit_pair      = start_burst ? 8'd0 : pair;
    wire [3:0] emit_line      = start_burst ? 4'd0 : line;
    // Strip lengths are even from 64 to 512, so 512 wraps to 0 and then to
    // pair 255.
    wire [7:0] emit_last_pair = start_burst ? (armed_strip_len[8:1] - 8'd1) : last_pair;
    wire       emit_bank      = start_burst ? armed_bank : bank;
    wire       emit_first     = start_burst | first_line;
    wire       emit_group0    = start_burst | first_group;

    wire [1:0] emit_r       = emit_line[1:0];
    wire [1:0] emit_q       = emit_line[3:2];
    wire [1:0] restart_slot = emit_q - 2'd1;
    wire       pair_first   = (emit_pair == 8'd0);
    wire       pair_last    = (emit_pair == emit_last_pair);
    wire       group0_mark  = pair_first & emit_group0 & (emit_r == 2'd3);

    reg  [3:0] emit_start;

    always @(*) begin
        if (emit_first) begin
            emit_start = 4'b1111;
        end else if (emit_r == 2'd0) begin
            emit_start = 4'b0001 << restart_slot;
        end else begin
            emit_start = 4'b0000;
        end
    end

    wire [22:0] emit_control = {
        emit_q,
        (emit_r == 2'd3),
        emit_start,
        emit_q,
        emit_r,
        emit_bank,
        emit_pair,
        group0_mark,
        pair_last,
        pair_first
    };

    // ------------------------------------------------------------------------
    // Pulses
    // ------------------------------------------------------------------------

    wire line_done   = emit & pair_last;
    // A burst's first beat can also close its line, so TLAST counts there too
    wire early_last  = (take_pair | start_burst) & in_last & ~pair_last;

    assign activate       = start_burst;
    assign line_start     = emit & pair_first & ~start_burst;
    assign out_line_start = emit & pair_first & (emit_r == 2'd3);
    assign evt_short_line = cut_line | early_last;
    assign evt_long_line  = drop_excess;
    assign evt_dropped    = drop_burst | drop_plain;

    // ------------------------------------------------------------------------
    // State update
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_burst    <= 1'b0;
            filling     <= 1'b0;
            excess      <= 1'b0;
            first_line  <= 1'b0;
            first_group <= 1'b0;
            pair        <= 8'd0;
            line        <= 4'd0;
            last_pair   <= 8'd0;
            bank        <= 1'b0;
        end else begin
            if (start_burst) begin
                in_burst  <= 1'b1;
                excess    <= 1'b0;
                last_pair <= emit_last_pair;
                bank      <= armed_bank;
            end else if (drop_burst) begin
                in_burst <= 1'b0;
                excess   <= 1'b0;
            end else if (drop_excess & in_last) begin
                excess <= 1'b0;
            end

            if (emit) begin
                if (pair_last) begin
                    pair <= 8'd0;
                    line <= emit_line + 4'd1;
                    first_line <= 1'b0;
                    first_group <= emit_group0 & (emit_r != 2'd3);
                end else begin
                    pair <= emit_pair + 8'd1;
                    line <= emit_line;
                    first_line <= emit_first;
                    first_group <= emit_group0;
                end
            end

            if (line_done) begin
                filling <= 1'b0;
            end else if (cut_line | early_last) begin
                filling <= 1'b1;
            end

            if (take_pair & pair_last & ~in_last) begin
                excess <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Beat register
    // ------------------------------------------------------------------------

    wire gclk_beat;

    azdec_clock_gate u_gate_beat (
        .clk         (clk),
        .enable      (advance & emit),
        .test_enable (scan_en),
        .gclk        (gclk_beat)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else if (advance) begin
            beat_valid <= emit;
        end
    end

    always @(posedge gclk_beat or negedge rst_n) begin
        if (!rst_n) begin
            beat_data    <= 64'd0;
            beat_control <= 23'd0;
        end else begin
            beat_data    <= fill_pair ? 64'd0 : in_data;
            beat_control <= emit_control;
        end
    end

endmodule

`default_nettype wire
