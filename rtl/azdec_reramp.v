// ============================================================================
// azdec_reramp.v  --  completed sum times phasor, one lane
// ============================================================================

`default_nettype none

module azdec_reramp (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        advance,

    input  wire        in_valid,
    input  wire [1:0]  in_marks,
    input  wire [47:0] in_sum,
    input  wire [17:0] cosine,
    input  wire [17:0] sine,

    // Results shifted down by 24, with the half and sticky bits below
    output wire        out_valid,
    output wire [1:0]  out_marks,
    output reg  [18:0] out_real,
    output reg         out_real_half,
    output reg         out_real_sticky,
    output reg  [18:0] out_imag,
    output reg         out_imag_half,
    output reg         out_imag_sticky
);

    // ------------------------------------------------------------------------
    // Beat control
    // ------------------------------------------------------------------------

    reg  [2:1] valid;
    reg  [1:0] marks [1:2];
    wire       gclk_control;

    azdec_clock_gate u_gate_control (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gclk        (gclk_control)
    );

    always @(posedge gclk_control or negedge rst_n) begin
        if (!rst_n) begin
            valid    <= 2'd0;
            marks[1] <= 2'd0;
            marks[2] <= 2'd0;
        end else begin
            valid    <= {valid[1], in_valid};
            marks[1] <= in_marks;
            marks[2] <= marks[1];
        end
    end

    assign out_valid = valid[2];
    assign out_marks = marks[2];

    // ------------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------------

    // Phasor parts split as in the deramp: signed bits 17:9, unsigned 8:0.
    // Every half product is registered.
    wire signed [23:0] sum_i = in_sum[23:0];
    wire signed [23:0] sum_q = in_sum[47:24];
    wire signed [9:0]  cosine_low  = {1'b0, cosine[8:0]};
    wire signed [9:0]  sine_low    = {1'b0, sine[8:0]};
    wire signed [8:0]  cosine_high = cosine[17:9];
    wire signed [8:0]  sine_high   = sine[17:9];

    reg  signed [33:0] ic_low;
    reg  signed [33:0] qs_low;
    reg  signed [33:0] is_low;
    reg  signed [33:0] qc_low;
    reg  signed [32:0] ic_high;
    reg  signed [32:0] qs_high;
    reg  signed [32:0] is_high;
    reg  signed [32:0] qc_high;
    wire               gclk_partial;
    wire               gclk_sum;

    azdec_clock_gate u_gate_partial (
        .clk         (clk),
        .enable      (advance & in_valid),
        .test_enable (scan_en),
        .gclk        (gclk_partial)
    );

    always @(posedge gclk_partial or negedge rst_n) begin
        if (!rst_n) begin
            ic_low  <= 34'sd0;
            qs_low  <= 34'sd0;
            is_low  <= 34'sd0;
            qc_low  <= 34'sd0;
            ic_high <= 33'sd0;
            qs_high <= 33'sd0;
            is_high <= 33'sd0;
            qc_high <= 33'sd0;
        end else begin
            ic_low  <= sum_i * cosine_low;
            qs_low  <= sum_q * sine_low;
            is_low  <= sum_i * sine_low;
            qc_low  <= sum_q * cosine_low;
            ic_high <= sum_i * cosine_high;
            qs_high <= sum_q * sine_high;
            is_high <= sum_i * sine_high;
            qc_high <= sum_q * cosine_high;
        end
    end

    // ------------------------------------------------------------------------
    // Full sums
    // ------------------------------------------------------------------------

    wire [42:0] real_sum = {{9{ic_low[33]}}, ic_low} - {{9{qs_low[33]}}, qs_low}
                         + {{1{ic_high[32]}}, ic_high, 9'd0} - {{1{qs_high[32]}}, qs_high, 9'd0};
    wire [42:0] imag_sum = {{9{is_low[33]}}, is_low} + {{9{qc_low[33]}}, qc_low}
                         + {{1{is_high[32]}}, is_high, 9'd0} + {{1{qc_high[32]}}, qc_high, 9'd0};

    azdec_clock_gate u_gate_sum (
        .clk         (clk),
        .enable      (advance & valid[1]),
        .test_enable (scan_en),
        .gclk        (gclk_sum)
    );

    always @(posedge gclk_sum or negedge rst_n) begin
        if (!rst_n) begin
            out_real        <= 19'd0;
            out_real_half   <= 1'b0;
            out_real_sticky <= 1'b0;
            out_imag        <= 19'd0;
            out_imag_half   <= 1'b0;
            out_imag_sticky <= 1'b0;
        end else begin
            out_real        <= real_sum[42:24];
            out_real_half   <= real_sum[23];
            out_real_sticky <= |real_sum[22:0];
            out_imag        <= imag_sum[42:24];
            out_imag_half   <= imag_sum[23];
            out_imag_sticky <= |imag_sum[22:0];
        end
    end

endmodule

`default_nettype wire
