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

    // Both T[r] and T[1023-r] are looked up straight from the index register,
    // because 1023-r is the complement of r. The quadrant picks and signs
    // them in the next stage.
    wire [9:0]  offset = index[9:0];
    wire [16:0] rising_lookup;
    wire [16:0] falling_lookup;

    azdec_phasor_table u_rising_table (
        .address   (offset),
        .magnitude (rising_lookup)
    );

    azdec_phasor_table u_falling_table (
        .address   (~offset),
        .magnitude (falling_lookup)
    );

    reg  [16:0] rising;
    reg  [16:0] falling;
    reg  [1:0]  quadrant;

    always @(posedge gclk_magnitude or negedge rst_n) begin
        if (!rst_n) begin
            rising   <= 17'd0;
            falling  <= 17'd0;
            quadrant <= 2'd0;
        end else begin
            rising   <= rising_lookup;
            falling  <= falling_lookup;
            quadrant <= index[11:10];
        end
    end

    // ------------------------------------------------------------------------
    // Quadrant swap and signs
    // ------------------------------------------------------------------------

    wire [17:0] cosine_positive = {1'b0, quadrant[0] ? rising : falling};
    wire [17:0] sine_positive   = {1'b0, quadrant[0] ? falling : rising};
    wire        cosine_negative = quadrant[1] ^ quadrant[0];
    wire        sine_negative   = quadrant[1];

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
