// ============================================================================
// azdec_phase_gen.v  --  phase recursion across a line, two lanes
// ============================================================================

`default_nettype none

module azdec_phase_gen (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        advance,

    input  wire        in_valid,
    input  wire        in_first,
    input  wire [39:0] seed_p0,
    input  wire [39:0] seed_d0,
    input  wire [39:0] seed_e,

    output reg         index_valid,
    output reg  [11:0] index0,
    output reg  [11:0] index1
);

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    reg  state_valid;
    wire gclk_state;
    wire gclk_index;

    azdec_clock_gate u_gate_state (
        .clk         (clk),
        .enable      (advance & in_valid),
        .test_enable (scan_en),
        .gclk        (gclk_state)
    );

    azdec_clock_gate u_gate_index (
        .clk         (clk),
        .enable      (advance & state_valid),
        .test_enable (scan_en),
        .gclk        (gclk_index)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_valid <= 1'b0;
            index_valid <= 1'b0;
        end else if (advance) begin
            state_valid <= in_valid;
            index_valid <= state_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Phase loop
    // ------------------------------------------------------------------------

    // The loop copy closes the recursion and the output copy drives the lane
    // adder, so the loop sees no extra fanout. Both must stay separate flops.
    // The loop also carries q = 2*D + E, so each step is a two-input add:
    // P' = P + q, D' = D + 2*E and q' = q + 4*E.
    reg  [39:0] p_loop;
    reg  [39:0] d_loop;
    reg  [39:0] q_loop;
    reg  [39:0] e_loop;
    reg  [39:0] p_out;
    reg  [39:0] d_out;

    wire [39:0] p_step = p_loop + q_loop;
    wire [39:0] d_step = d_loop + {e_loop[38:0], 1'b0};
    wire [39:0] q_step = q_loop + {e_loop[37:0], 2'b00};
    wire [39:0] q_seed = {seed_d0[38:0], 1'b0} + seed_e;

    // The reload select comes after the adders, so its fanout stays off the
    // loop path.
    wire [39:0] p_next = in_first ? seed_p0 : p_step;
    wire [39:0] d_next = in_first ? seed_d0 : d_step;
    wire [39:0] q_next = in_first ? q_seed : q_step;
    wire [39:0] e_next = in_first ? seed_e : e_loop;

    always @(posedge gclk_state or negedge rst_n) begin
        if (!rst_n) begin
            p_loop <= 40'd0;
            d_loop <= 40'd0;
            q_loop <= 40'd0;
            e_loop <= 40'd0;
            p_out  <= 40'd0;
            d_out  <= 40'd0;
        end else begin
            p_loop <= p_next;
            d_loop <= d_next;
            q_loop <= q_next;
            e_loop <= e_next;
            p_out  <= p_next;
            d_out  <= d_next;
        end
    end

    // ------------------------------------------------------------------------
    // Table indices
    // ------------------------------------------------------------------------

    /* verilator lint_off UNUSEDSIGNAL */
    wire [39:0] odd_phase = p_out + d_out;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge gclk_index or negedge rst_n) begin
        if (!rst_n) begin
            index0 <= 12'd0;
            index1 <= 12'd0;
        end else begin
            index0 <= p_out[39:28];
            index1 <= odd_phase[39:28];
        end
    end

endmodule

`default_nettype wire
