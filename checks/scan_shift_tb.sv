// ============================================================================
// scan_shift_tb.sv  --  shift test of every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    // CHAINS, LENGTH[], INVERTED[] and CLOCK_NAME[] of the layout
    `include "scan_chains.svh"

    localparam real PERIOD = 40.0;
    localparam int  EXTRA  = 64;

    function automatic int longest_chain();
        int longest = 0;
        foreach (LENGTH[chain]) if (LENGTH[chain] > longest) longest = LENGTH[chain];
        return longest;
    endfunction

    localparam int CYCLES = longest_chain() + EXTRA;

    logic              clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    always #(PERIOD / 2) clk = ~clk;

    // Both clock pins come from the one shift clock, resets released
    azdec dut (
        .clk_core      (clk),
        .clk_reg       (clk),
        .rst_core_n    (1'b1),
        .rst_reg_n     (1'b1),
        .scan_en       (1'b1),
        .scan_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .s_axis_tdata  (64'd0),
        .s_axis_tvalid (1'b0),
        .s_axis_tlast  (1'b0),
        .s_axis_tuser  (1'b0),
        .s_axis_tready (),
        .m_axis_tdata  (),
        .m_axis_tvalid (),
        .m_axis_tready (1'b0),
        .m_axis_tlast  (),
        .m_axis_tuser  (),
        .reg_req       (1'b0),
        .reg_we        (1'b0),
        .reg_addr      (8'd0),
        .reg_wdata     (32'd0),
        .reg_ack       (),
        .reg_rdata     ()
    );

    // Pattern source
    logic [31:0] lfsr [CHAINS];

    function automatic logic step(inout logic [31:0] state);
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        return state[0];
    endfunction

    logic sent     [CHAINS][CYCLES];
    logic received [CHAINS][CYCLES];

    // Lag at which a chain's output follows its input, or -1
    function automatic int measured_length(int chain);
        for (int lag = 1; lag + 16 <= CYCLES; lag++) begin
            bit match = 1;
            for (int cycle = lag - 1; cycle < CYCLES && match; cycle++)
                if (received[chain][cycle] !== (sent[chain][cycle + 1 - lag] ^ INVERTED[chain])) match = 0;
            if (match) return lag;
        end
        return -1;
    endfunction

    int failures = 0;

    initial begin
        foreach (lfsr[chain]) lfsr[chain] = 32'h1bad_5eed ^ (32'h9e37_79b9 * (chain + 1));

        // Shift: new bits go in after each falling edge, outputs are read
        // at the next falling edge, half a period after the shift.
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                sent[chain][cycle] = step(lfsr[chain]);
                scan_in[chain]     = sent[chain][cycle];
            end
            @(posedge clk);
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) received[chain][cycle] = scan_out[chain];
        end

        // Output after cycle c must be the input of cycle c + 1 - length
        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic int mismatches = 0;
            for (int cycle = LENGTH[chain] - 1; cycle < CYCLES; cycle++)
                if (received[chain][cycle] !== (sent[chain][cycle + 1 - LENGTH[chain]] ^ INVERTED[chain]))
                    mismatches++;
            if (mismatches == 0) begin
                $display("chain %2d  %s  layout %4d  shifted %4d  %3d bits  ok",
                         chain, CLOCK_NAME[chain], LENGTH[chain], LENGTH[chain], CYCLES + 1 - LENGTH[chain]);
            end else begin
                automatic int length = measured_length(chain);
                failures++;
                if (length < 0)
                    $display("chain %2d  %s  layout %4d  shifted none  %3d of %3d bits wrong  FAIL",
                             chain, CLOCK_NAME[chain], LENGTH[chain], mismatches, CYCLES + 1 - LENGTH[chain]);
                else
                    $display("chain %2d  %s  layout %4d  shifted %4d  %3d of %3d bits wrong  FAIL",
                             chain, CLOCK_NAME[chain], LENGTH[chain], length, mismatches, CYCLES + 1 - LENGTH[chain]);
            end
        end

        if (failures) $error("%0d of %0d chains failed to shift", failures, CHAINS);
        $display("scan shift: %0d chains, %0d cycles at %0.1f ns, %0d failed", CHAINS, CYCLES, PERIOD, failures);
        $finish;
    end

endmodule
