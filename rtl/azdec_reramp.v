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

    // Stage 1 holds the partial products, stage 2 the sums by phasor slice
    // and stage 3 the full sums.
    reg  [3:1] valid;
    reg  [1:0] marks [1:3];
    wire       gclk_control;

    azdec_clock_gate u_gate_control (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gclk        (gclk_control)
    );

    always @(posedge gclk_control or negedge rst_n) begin
        if (!rst_n) begin
            valid    <= 3'd0;
            marks[1] <= 2'd0;
            marks[2] <= 2'd0;
            marks[3] <= 2'd0;
        end else begin
            valid    <= {valid[2:1], in_valid};
            marks[1] <= in_marks;
            marks[2] <= marks[1];
            marks[3] <= marks[2];
        end
    end

    assign out_valid = valid[3];
    assign out_marks = marks[3];

    // ------------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------------

    // Phasor parts are cut into 6-bit slices as in the deramp: unsigned
    // bits 5:0 and 11:6, signed bits 17:12.
    wire signed [23:0] sum_i = in_sum[23:0];
    wire signed [23:0] sum_q = in_sum[47:24];
    wire signed [6:0]  cosine_slice [0:2];
    wire signed [6:0]  sine_slice   [0:2];

    assign cosine_slice[0] = {1'b0, cosine[5:0]};
    assign cosine_slice[1] = {1'b0, cosine[11:6]};
    assign cosine_slice[2] = {cosine[17], cosine[17:12]};
    assign sine_slice[0]   = {1'b0, sine[5:0]};
    assign sine_slice[1]   = {1'b0, sine[11:6]};
    assign sine_slice[2]   = {sine[17], sine[17:12]};

    reg  signed [29:0] i_cos [0:2];
    reg  signed [29:0] q_sin [0:2];
    reg  signed [29:0] i_sin [0:2];
    reg  signed [29:0] q_cos [0:2];
    wire               gclk_partial;
    integer            p;

    azdec_clock_gate u_gate_partial (
        .clk         (clk),
        .enable      (advance & in_valid),
        .test_enable (scan_en),
        .gclk        (gclk_partial)
    );

    always @(posedge gclk_partial or negedge rst_n) begin
        if (!rst_n) begin
            for (p = 0; p < 3; p = p + 1) begin
                i_cos[p] <= 30'sd0;
                q_sin[p] <= 30'sd0;
                i_sin[p] <= 30'sd0;
                q_cos[p] <= 30'sd0;
            end
        end else begin
            for (p = 0; p < 3; p = p + 1) begin
                i_cos[p] <= sum_i * cosine_slice[p];
                q_sin[p] <= sum_q * sine_slice[p];
                i_sin[p] <= sum_i * sine_slice[p];
                q_cos[p] <= sum_q * cosine_slice[p];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Slice sums
    // ------------------------------------------------------------------------

    reg  signed [30:0] real_slice [0:2];
    reg  signed [30:0] imag_slice [0:2];
    wire               gclk_slice;
    integer            r;

    azdec_clock_gate u_gate_slice (
        .clk         (clk),
        .enable      (advance & valid[1]),
        .test_enable (scan_en),
        .gclk        (gclk_slice)
    );

    always @(posedge gclk_slice or negedge rst_n) begin
        if (!rst_n) begin
            for (r = 0; r < 3; r = r + 1) begin
                real_slice[r] <= 31'sd0;
                imag_slice[r] <= 31'sd0;
            end
        end else begin
            for (r = 0; r < 3; r = r + 1) begin
                real_slice[r] <= {i_cos[r][29], i_cos[r]} - {q_sin[r][29], q_sin[r]};
                imag_slice[r] <= {i_sin[r][29], i_sin[r]} + {q_cos[r][29], q_cos[r]};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Full sums
    // ------------------------------------------------------------------------

    wire [42:0] real_sum = {{12{real_slice[0][30]}}, real_slice[0]}
                         + {{6{real_slice[1][30]}}, real_slice[1], 6'd0}
                         + {real_slice[2], 12'd0};
    wire [42:0] imag_sum = {{12{imag_slice[0][30]}}, imag_slice[0]}
                         + {{6{imag_slice[1][30]}}, imag_slice[1], 6'd0}
                         + {imag_slice[2], 12'd0};
    wire        gclk_sum;

    azdec_clock_gate u_gate_sum (
        .clk         (clk),
        .enable      (advance & valid[2]),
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
