// ============================================================================
// azdec_polyphase.v  --  four taps times deramped sample, one lane
// ============================================================================

`default_nettype none

module azdec_polyphase (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         advance,

    input  wire         in_valid,
    input  wire [22:0]  in_control,
    input  wire [23:0]  in_i,
    input  wire [23:0]  in_q,
    input  wire         in_i_up,
    input  wire         in_q_up,

    input  wire [255:0] bank0_taps,
    input  wire [255:0] bank1_taps,

    // Tap stage, one stage ahead of the products
    output wire         early_valid,
    output wire         early_first,
    output wire [7:0]   early_address,

    // Products truncated at bit 15, with the round-up bit of each
    output wire         out_valid,
    output wire [7:0]   out_address,
    output wire [3:0]   out_start,
    output wire         out_complete,
    output wire [1:0]   out_slot,
    output wire [1:0]   out_marks,
    output reg  [191:0] out_truncated,
    output reg  [7:0]   out_up
);

    // ------------------------------------------------------------------------
    // Beat control
    // ------------------------------------------------------------------------

    reg  [3:1]  valid;
    reg         first;
    reg  [16:0] control [1:3];
    wire        gclk_control;

    wire        in_first    = in_control[0];
    wire [1:0]  in_marks    = in_control[2:1];
    wire [7:0]  in_address  = in_control[10:3];
    wire        in_bank     = in_control[11];
    wire [1:0]  in_r        = in_control[13:12];
    wire [1:0]  in_q_mod    = in_control[15:14];
    wire [3:0]  in_start    = in_control[19:16];
    wire        in_complete = in_control[20];
    wire [1:0]  in_slot     = in_control[22:21];

    azdec_clock_gate u_gate_control (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gclk        (gclk_control)
    );

    always @(posedge gclk_control or negedge rst_n) begin
        if (!rst_n) begin
            valid      <= 3'd0;
            first      <= 1'b0;
            control[1] <= 17'd0;
            control[2] <= 17'd0;
            control[3] <= 17'd0;
        end else begin
            valid      <= {valid[2:1], in_valid};
            first      <= in_first;
            control[1] <= {in_slot, in_complete, in_start, in_address, in_marks};
            control[2] <= control[1];
            control[3] <= control[2];
        end
    end

    assign early_valid   = valid[1];
    assign early_first   = first;
    assign early_address = control[1][9:2];

    assign out_valid    = valid[3];
    assign out_marks    = control[3][1:0];
    assign out_address  = control[3][9:2];
    assign out_start    = control[3][13:10];
    assign out_complete = control[3][14];
    assign out_slot     = control[3][16:15];

    // ------------------------------------------------------------------------
    // Tap selection
    // ------------------------------------------------------------------------

    // Slot s takes tap 4*((s - q) mod 4) + 3 - r of the beat's own bank.
    reg  [15:0] group_tap [0:3];
    reg  [15:0] slot_tap_next [0:3];
    reg  [1:0]  group_index;
    wire [1:0]  tap_row = 2'd3 - in_r;
    wire [255:0] taps = in_bank ? bank1_taps : bank0_taps;
    integer g;
    integer s;

    always @(*) begin
        for (g = 0; g < 4; g = g + 1) begin
            group_index  = g[1:0];
            group_tap[g] = taps[{group_index, tap_row, 4'b0000} +: 16];
        end
        for (s = 0; s < 4; s = s + 1) begin
            group_index      = s[1:0] - in_q_mod;
            slot_tap_next[s] = group_tap[group_index];
        end
    end

    wire gclk_tap;
    reg  [15:0] slot_tap [0:3];
    reg  [23:0] sample_i;
    reg  [23:0] sample_q;

    azdec_clock_gate u_gate_tap (
        .clk         (clk),
        .enable      (advance & in_valid),
        .test_enable (scan_en),
        .gclk        (gclk_tap)
    );

    always @(posedge gclk_tap or negedge rst_n) begin
        if (!rst_n) begin
            slot_tap[0] <= 16'd0;
            slot_tap[1] <= 16'd0;
            slot_tap[2] <= 16'd0;
            slot_tap[3] <= 16'd0;
            sample_i    <= 24'd0;
            sample_q    <= 24'd0;
        end else begin
            slot_tap[0] <= slot_tap_next[0];
            slot_tap[1] <= slot_tap_next[1];
            slot_tap[2] <= slot_tap_next[2];
            slot_tap[3] <= slot_tap_next[3];
            sample_i    <= in_i + {23'd0, in_i_up};
            sample_q    <= in_q + {23'd0, in_q_up};
        end
    end

    // ------------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------------

    // The sample is cut into three bytes, the lower two unsigned and the top
    // one signed. Product n holds byte b at index 3n+b, with n = 2s for I and
    // 2s+1 for Q.
    wire        gclk_partial;
    reg  [23:0] product_byte [0:23];
    wire [23:0] byte_next    [0:23];

    genvar n;
    genvar b;
    generate
        for (n = 0; n < 8; n = n + 1) begin : g_product
            wire signed [15:0] tap    = slot_tap[n / 2];
            wire [23:0]        sample = (n % 2 == 0) ? sample_i : sample_q;
            for (b = 0; b < 3; b = b + 1) begin : g_byte
                wire signed [8:0]  sample_byte = (b == 2) ? {sample[23], sample[23:16]}
                                                          : {1'b0, sample[8 * b +: 8]};
                wire signed [23:0] product     = sample_byte * tap;
                assign byte_next[3 * n + b] = product;
            end
        end
    endgenerate

    azdec_clock_gate u_gate_partial (
        .clk         (clk),
        .enable      (advance & valid[1]),
        .test_enable (scan_en),
        .gclk        (gclk_partial)
    );

    integer m;

    always @(posedge gclk_partial or negedge rst_n) begin
        if (!rst_n) begin
            for (m = 0; m < 24; m = m + 1) begin
                product_byte[m] <= 24'd0;
            end
        end else begin
            for (m = 0; m < 24; m = m + 1) begin
                product_byte[m] <= byte_next[m];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Full sum and rounding bit
    // ------------------------------------------------------------------------

    wire         gclk_sum;
    reg  [191:0] truncated_next;
    reg  [7:0]   up_next;
    reg  [38:0]  product;
    integer      t;

    always @(*) begin
        for (t = 0; t < 8; t = t + 1) begin
            product = {{15{product_byte[3 * t][23]}}, product_byte[3 * t]}
                    + {{7{product_byte[3 * t + 1][23]}}, product_byte[3 * t + 1], 8'd0}
                    + {product_byte[3 * t + 2][22:0], 16'd0};
            truncated_next[24 * t +: 24] = product[38:15];
            up_next[t] = product[14] & ((|product[13:0]) | product[15]);
        end
    end

    azdec_clock_gate u_gate_sum (
        .clk         (clk),
        .enable      (advance & valid[2]),
        .test_enable (scan_en),
        .gclk        (gclk_sum)
    );

    always @(posedge gclk_sum or negedge rst_n) begin
        if (!rst_n) begin
            out_truncated <= 192'd0;
            out_up        <= 8'd0;
        end else begin
            out_truncated <= truncated_next;
            out_up        <= up_next;
        end
    end

endmodule

`default_nettype wire
