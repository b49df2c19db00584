// ============================================================================
// azdec_deramp.v  --  bin times conjugate phasor, one lane
// ============================================================================

`default_nettype none

module azdec_deramp #(
    parameter CONTROL_WIDTH = 23
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     scan_en,
    input  wire                     advance,

    input  wire                     in_valid,
    input  wire [CONTROL_WIDTH-1:0] in_control,
    input  wire [31:0]              in_bin,

    // Phasor of the beat four stages after the input
    input  wire [17:0]              cosine,
    input  wire [17:0]              sine,

    output wire                     out_valid,
    output wire [CONTROL_WIDTH-1:0] out_control,
    // Sample shifted down by 10, with the round-up bit of each part
    output reg  [23:0]              out_i,
    output reg  [23:0]              out_q,
    output reg                      out_i_up,
    output reg                      out_q_up
);

    // ------------------------------------------------------------------------
    // Beat control
    // ------------------------------------------------------------------------

    // Stage 1 to 4 wait for the phasor, stage 5 holds the partial products
    // and stage 6 the sums.
    reg  [6:1]               valid;
    reg  [CONTROL_WIDTH-1:0] control [1:6];
    wire                     gclk_control;
    integer                  k;

    azdec_clock_gate u_gate_control (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gclk        (gclk_control)
    );

    always @(posedge gclk_control or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 6'd0;
            for (k = 1; k <= 6; k = k + 1) begin
                control[k] <= {CONTROL_WIDTH{1'b0}};
            end
        end else begin
            valid <= {valid[5:1], in_valid};
            control[1] <= in_control;
            for (k = 2; k <= 6; k = k + 1) begin
                control[k] <= control[k-1];
            end
        end
    end

    assign out_valid   = valid[6];
    assign out_control = control[6];

    // ------------------------------------------------------------------------
    // Bin delay
    // ------------------------------------------------------------------------

    wire [4:1] gclk_bin;
    reg  [31:0] bin1;
    reg  [31:0] bin2;
    reg  [31:0] bin3;
    reg  [31:0] bin4;

    azdec_clock_gate u_gate_bin1 (
        .clk         (clk),
        .enable      (advance & in_valid),
        .test_enable (scan_en),
        .gclk        (gclk_bin[1])
    );

    azdec_clock_gate u_gate_bin2 (
        .clk         (clk),
        .enable      (advance & valid[1]),
        .test_enable (scan_en),
        .gclk        (gclk_bin[2])
    );

    azdec_clock_gate u_gate_bin3 (
        .clk         (clk),
        .enable      (advance & valid[2]),
        .test_enable (scan_en),
        .gclk        (gclk_bin[3])
    );

    azdec_clock_gate u_gate_bin4 (
        .clk         (clk),
        .enable      (advance & valid[3]),
        .test_enable (scan_en),
        .gclk        (gclk_bin[4])
    );

    always @(posedge gclk_bin[1] or negedge rst_n) begin
        if (!rst_n) begin
            bin1 <= 32'd0;
        end else begin
            bin1 <= in_bin;
        end
    end

    always @(posedge gclk_bin[2] or negedge rst_n) begin
        if (!rst_n) begin
            bin2 <= 32'd0;
        end else begin
            bin2 <= bin1;
        end
    end

    always @(posedge gclk_bin[3] or negedge rst_n) begin
        if (!rst_n) begin
            bin3 <= 32'd0;
        end else begin
            bin3 <= bin2;
        end
    end

    always @(posedge gclk_bin[4] or negedge rst_n) begin
        if (!rst_n) begin
            bin4 <= 32'd0;
        end else begin
            bin4 <= bin3;
        end
    end

    // ------------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------------

    // Each phasor part is split into a signed high half (bits 17:9) and an
    // unsigned low half (bits 8:0), and every half product is registered.
    wire signed [15:0] sample_i = bin4[15:0];
    wire signed [15:0] sample_q = bin4[31:16];
    wire signed [9:0]  cosine_low  = {1'b0, cosine[8:0]};
    wire signed [9:0]  sine_low    = {1'b0, sine[8:0]};
    wire signed [8:0]  cosine_high = cosine[17:9];
    wire signed [8:0]  sine_high   = sine[17:9];

    reg  signed [25:0] ic_low;
    reg  signed [25:0] qs_low;
    reg  signed [25:0] qc_low;
    reg  signed [25:0] is_low;
    reg  signed [24:0] ic_high;
    reg  signed [24:0] qs_high;
    reg  signed [24:0] qc_high;
    reg  signed [24:0] is_high;
    wire               gclk_partial;

    azdec_clock_gate u_gate_partial (
        .clk         (clk),
        .enable      (advance & valid[4]),
        .test_enable (scan_en),
        .gclk        (gclk_partial)
    );

    always @(posedge gclk_partial or negedge rst_n) begin
        if (!rst_n) begin
            ic_low  <= 26'sd0;
            qs_low  <= 26'sd0;
            qc_low  <= 26'sd0;
            is_low  <= 26'sd0;
            ic_high <= 25'sd0;
            qs_high <= 25'sd0;
            qc_high <= 25'sd0;
            is_high <= 25'sd0;
        end else begin
            ic_low  <= sample_i * cosine_low;
            qs_low  <= sample_q * sine_low;
            qc_low  <= sample_q * cosine_low;
            is_low  <= sample_i * sine_low;
            ic_high <= sample_i * cosine_high;
            qs_high <= sample_q * sine_high;
            qc_high <= sample_q * cosine_high;
            is_high <= sample_i * sine_high;
        end
    end

    // ------------------------------------------------------------------------
    // Sums
    // ------------------------------------------------------------------------

    // The rounding increment is added at the polyphase input, so this stage
    // holds one four-term sum and hands on the truncated value and its
    // round-up bit.
    wire [33:0] real_sum = {{8{ic_low[25]}}, ic_low} + {{8{qs_low[25]}}, qs_low}
                         + {ic_high, 9'd0} + {qs_high, 9'd0};
    wire [33:0] imag_sum = {{8{qc_low[25]}}, qc_low} - {{8{is_low[25]}}, is_low}
                         + {qc_high, 9'd0} - {is_high, 9'd0};

    wire        gclk_sum;

    azdec_clock_gate u_gate_sum (
        .clk         (clk),
        .enable      (advance & valid[5]),
        .test_enable (scan_en),
        .gclk        (gclk_sum)
    );

    always @(posedge gclk_sum or negedge rst_n) begin
        if (!rst_n) begin
            out_i    <= 24'd0;
            out_q    <= 24'd0;
            out_i_up <= 1'b0;
            out_q_up <= 1'b0;
        end else begin
            out_i    <= real_sum[33:10];
            out_q    <= imag_sum[33:10];
            out_i_up <= real_sum[9] & ((|real_sum[8:0]) | real_sum[10]);
            out_q_up <= imag_sum[9] & ((|imag_sum[8:0]) | imag_sum[10]);
        end
    end

endmodule

`default_nettype wire
