// ============================================================================
// azdec_phasor_rom.v  --  phase index to cosine and sine
// ============================================================================

`default_nettype none

module azdec_phasor_rom (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        advance,

    input  wire        in_valid,
    input  wire [11:0] index,

    output reg  [17:0] cosine,
    output reg  [17:0] sine
);

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    reg  magnitude_valid;
    wire gclk_magnitude;
    wire gclk_phasor;

    azdec_clock_gate u_gate_magnitude (
        .clk         (clk),
        .enable      (advance & in_valid),
        .test_enable (scan_en),
        .gclk        (gclk_magnitude)
    );

    azdec_clock_gate u_gate_phasor (
        .clk         (clk),
        .enable      (advance & magnitude_valid),
        .test_enable (scan_en),
        .gclk        (gclk_phasor)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            magnitude_valid <= 1'b0;
        end else if (advance) begin
            magnitude_valid <= in_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Quarter-wave lookups
    // ------------------------------------------------------------------------

    // T[1023-r] is T at the complement of r, so the quadrant swap is done on
    // the table addresses. Only the signs are left for the next stage.
    wire [9:0]  offset         = index[9:0];
    wire [1:0]  index_quadrant = index[11:10];
    wire [16:0] cosine_lookup;
    wire [16:0] sine_lookup;

    azdec_phasor_table u_cosine_table (
        .address   (offset ^ {10{~index_quadrant[0]}}),
        .magnitude (cosine_lookup)
    );

    azdec_phasor_table u_sine_table (
        .address   (offset ^ {10{index_quadrant[0]}}),
        .magnitude (sine_lookup)
    );

    reg  [16:0] cosine_magnitude;
    reg  [16:0] sine_magnitude;
    reg         cosine_negative;
    reg         sine_negative;

    always @(posedge gclk_magnitude or negedge rst_n) begin
        if (!rst_n) begin
            cosine_magnitude <= 17'd0;
            sine_magnitude   <= 17'd0;
            cosine_negative  <= 1'b0;
            sine_negative    <= 1'b0;
        end else begin
            cosine_magnitude <= cosine_lookup;
            sine_magnitude   <= sine_lookup;
            cosine_negative  <= index_quadrant[1] ^ index_quadrant[0];
            sine_negative    <= index_quadrant[1];
        end
    end

    // ------------------------------------------------------------------------
    // Signs
    // ------------------------------------------------------------------------

    wire [17:0] cosine_positive = {1'b0, cosine_magnitude};
    wire [17:0] sine_positive   = {1'b0, sine_magnitude};

    always @(posedge gclk_phasor or negedge rst_n) begin
        if (!rst_n) begin
            cosine <= 18'd0;
            sine   <= 18'd0;
        end else begin
            cosine <= cosine_negative ? (18'd0 - cosine_positive) : cosine_positive;
            sine   <= sine_negative ? (18'd0 - sine_positive) : sine_positive;
        end
    end

endmodule

`default_nettype wire
