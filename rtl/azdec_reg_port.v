// ============================================================================
// azdec_reg_port.v  --  register port handshake and clock crossing
// ============================================================================

`default_nettype none

module azdec_reg_port (
    input  wire        clk_reg,
    input  wire        rst_reg_n,
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        scan_mode,

    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,

    output wire        access,
    output wire        access_we,
    output wire [7:0]  access_addr,
    output wire [31:0] access_wdata,
    input  wire [31:0] access_rdata
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // Either reset pin clears both ends of the handshake, so each domain
    // synchronizes the pair. Assertion is asynchronous on both sides, so no
    // toggle can change on one side while the other is held.
    wire both_rst_n = rst_reg_n & rst_core_n;
    wire front_rst_n;
    wire back_rst_n;

    azdec_reset_sync u_front_rst_sync (
        .clk       (clk_reg),
        .rst_n_in  (both_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (front_rst_n)
    );

    azdec_reset_sync u_back_rst_sync (
        .clk       (clk_core),
        .rst_n_in  (both_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (back_rst_n)
    );

    // ------------------------------------------------------------------------
    // Front end (clk_reg)
    // ------------------------------------------------------------------------

    // Crossing toggles and held read data
    reg        return_toggle;
    reg [31:0] held_rdata;

    reg        request;
    reg        in_flight;
    reg        acknowledge;
    reg        request_toggle;
    reg [31:0] read_data;

    // Held request, not reset
    reg        held_we;
    reg [7:0]  held_addr;
    reg [31:0] held_wdata;

    wire       return_event;

    // The held bus follows the pins until the request is sampled high and
    // then stays frozen until the request is lowered after the acknowledge.
    always @(posedge clk_reg) begin
        if (!request) begin
            held_we    <= reg_we;
            held_addr  <= reg_addr;
            held_wdata <= reg_wdata;
        end
    end

    wire launch = request & ~in_flight & ~acknowledge;

    always @(posedge clk_reg or negedge front_rst_n) begin
        if (!front_rst_n) begin
            request        <= 1'b0;
            in_flight      <= 1'b0;
            acknowledge    <= 1'b0;
            request_toggle <= 1'b0;
            read_data      <= 32'd0;
        end else begin
            request <= reg_req;

            if (launch) begin
                request_toggle <= ~request_toggle;
                in_flight      <= 1'b1;
            end else if (in_flight && return_event) begin
                in_flight <= 1'b0;
            end

            if (in_flight && return_event) begin
                acknowledge <= 1'b1;
                read_data   <= held_rdata;
            end else if (!request) begin
                acknowledge <= 1'b0;
            end
        end
    end

    assign reg_ack   = acknowledge;
    assign reg_rdata = read_data;

    // Return toggle into clk_reg
    wire return_synced;
    reg  return_delay_1;
    reg  return_delay_2;

    azdec_sync u_return_sync (
        .clk   (clk_reg),
        .rst_n (front_rst_n),
        .d     (return_toggle),
        .q     (return_synced)
    );

    always @(posedge clk_reg or negedge front_rst_n) begin
        if (!front_rst_n) begin
            return_delay_1 <= 1'b0;
            return_delay_2 <= 1'b0;
        end else begin
            return_delay_1 <= return_synced;
            return_delay_2 <= return_delay_1;
        end
    end

    assign return_event = return_delay_1 ^ return_delay_2;

    // ------------------------------------------------------------------------
    // Back end (clk_core)
    // ------------------------------------------------------------------------

    wire request_synced;
    reg  request_delay_1;
    reg  request_delay_2;
    reg  access_strobe;
    reg  access_done;

    azdec_sync u_request_sync (
        .clk   (clk_core),
        .rst_n (back_rst_n),
        .d     (request_toggle),
        .q     (request_synced)
    );

    always @(posedge clk_core or negedge back_rst_n) begin
        if (!back_rst_n) begin
            request_delay_1 <= 1'b0;
            request_delay_2 <= 1'b0;
            access_strobe   <= 1'b0;
            access_done     <= 1'b0;
            return_toggle   <= 1'b0;
            held_rdata      <= 32'd0;
        end else begin
            request_delay_1 <= request_synced;
            request_delay_2 <= request_delay_1;
            access_strobe   <= request_delay_1 ^ request_delay_2;
            access_done     <= access_strobe;

            if (access_done) begin
                held_rdata    <= access_rdata;
                return_toggle <= ~return_toggle;
            end
        end
    end

    assign access       = access_strobe;
    assign access_we    = held_we;
    assign access_addr  = held_addr;
    assign access_wdata = held_wdata;

endmodule

`default_nettype wire
