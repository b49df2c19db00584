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

    // Stages 1 to 4 wait for the phasor, stage 5 holds the partial
    // products, stage 6 the sums by phasor slice and stage 7 the full sums.
    reg  [7:1]               valid;
    reg  [CONTROL_WIDTH-1:0] control [1:7];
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
            valid <= 7'd0;
            for (k = 1; k <= 7; k = k + 1) begin
                control[k] <= {CONTROL_WIDTH{1'b0}};
            end
        end else begin
            valid <= {valid[6:1], in_valid};
            control[1] <= in_control;
            for (k = 2; k <= 7; k = k + 1) begin
                control[k] <= control[k-1];
            end
        end
    end

    assign out_valid   = valid[7];
    assign out_control = control[7];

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

    // Each phasor part is cut into three 6-bit slices: two unsigned (bits
    // 5:0 and 11:6) and a signed top slice (bits 17:12). Slice k of a
    // product is index k of each array.
    wire signed [15:0] sample_i = bin4[15:0];
    wire signed [15:0] sample_q = bin4[31:16];
    wire signed [6:0]  cosine_slice [0:2];
    wire signed [6:0]  sine_slice   [0:2];

    assign cosine_slice[0] = {1'b0, cosine[5:0]};
    assign cosine_slice[1] = {1'b0, cosine[11:6]};
    assign cosine_slice[2] = {cosine[17], cosine[17:12]};
    assign sine_slice[0]   = {1'b0, sine[5:0]};
    assign sine_slice[1]   = {1'b0, sine[11:6]};
    assign sine_slice[2]   = {sine[17], sine[17:12]};

    reg  signed [21:0] i_cos [0:2];
    reg  signed [21:0] q_sin [0:2];
    reg  signed [21:0] q_cos [0:2];
    reg  signed [21:0] i_sin [0:2];
    wire               gclk_partial;
    integer            p;

    azdec_clock_gate u_gate_partial (
        .clk         (clk),
        .enable      (advance & valid[4]),
        .test_enable (scan_en),
        .gclk        (gclk_partial)
    );

    always @(posedge gclk_partial or negedge rst_n) begin
        if (!rst_n) begin
            for (p = 0; p < 3; p = p + 1) begin
                i_cos[p] <= 22'sd0;
                q_sin[p] <= 22'sd0;
                q_cos[p] <= 22'sd0;
                i_sin[p] <= 22'sd0;
            end
        end else begin
            for (p = 0; p < 3; p = p + 1) begin
                i_cos[p] <= sample_i * cosine_slice[p];
                q_sin[p] <= sample_q * sine_slice[p];
                q_cos[p] <= sample_q * cosine_slice[p];
                i_sin[p] <= sample_i * sine_slice[p];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Slice sums
    // ------------------------------------------------------------------------

    reg  signed [22:0] real_slice [0:2];
    reg  signed [22:0] imag_slice [0:2];
    wire               gclk_slice;
    integer            r;

    azdec_clock_gate u_gate_slice (
        .clk         (clk),
        .enable      (advance & valid[5]),
        .test_enable (scan_en),
        .gclk        (gclk_slice)
    );

    always @(posedge gclk_slice or negedge rst_n) begin
        if (!rst_n) begin
            for (r = 0; r < 3; r = r + 1) begin
                real_slice[r] <= 23'sd0;
                imag_slice[r] <= 23'sd0;
            end
        end else begin
            for (r = 0; r < 3; r = r + 1) begin
                real_slice[r] <= {i_cos[r][21], i_cos[r]} + {q_sin[r][21], q_sin[r]};
                imag_slice[r] <= {q_cos[r][21], q_cos[r]} - {i_sin[r][21], i_sin[r]};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Full sums
    // ------------------------------------------------------------------------

    // The rounding increment is added at the polyphase input, so this stage
    // hands on the truncated value and its round-up bit.
    wire [33:0] real_sum = {{11{real_slice[0][22]}}, real_slice[0]}
                         + {{5{real_slice[1][22]}}, real_slice[1], 6'd0}
                         + {real_slice[2][21:0], 12'd0};
    wire [33:0] imag_sum = {{11{imag_slice[0][22]}}, imag_slice[0]}
                         + {{5{imag_slice[1][22]}}, imag_slice[1], 6'd0}
                         + {imag_slice[2][21:0], 12'd0};

    wire        gclk_sum;

    azdec_clock_gate u_gate_sum (
        .clk         (clk),
        .enable      (advance & valid[6]),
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
