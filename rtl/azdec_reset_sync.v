// ============================================================================
// azdec_reset_sync.v  --  reset synchronizer with scan bypass
// ============================================================================

`default_nettype none

module azdec_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire scan_mode,
    output wire rst_n_out
);

    reg [1:0] stage;

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage <= 2'b00;
        end else begin
            stage <= {stage[0], 1'b1};
        end
    end

    // In test mode the pin drives the flops directly. The stages are always
    // clear while the pin is low, so an OR gives the bypass without a mux
    // whose select could glitch the reset.
    assign rst_n_out = stage[1] | (scan_mode & rst_n_in);

endmodule

`default_nettype wire
