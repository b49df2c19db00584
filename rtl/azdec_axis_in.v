// ============================================================================
// azdec_axis_in.v  --  input stream skid buffer, two entries
// ============================================================================

`default_nettype none

module azdec_axis_in (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [63:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    output reg         s_axis_tready,
    input  wire        s_axis_tlast,
    input  wire        s_axis_tuser,

    output reg         out_valid,
    output reg  [63:0] out_data,
    output reg         out_last,
    output reg         out_user,
    input  wire        out_ready
);

    // The head entry feeds line control. The skid entry catches the one beat
    // that the registered ready lets in after the head stops.
    reg         skid_valid;
    reg  [63:0] skid_data;
    reg         skid_last;
    reg         skid_user;

    wire        accept    = s_axis_tvalid & s_axis_tready;
    wire        head_free = ~out_valid | out_ready;
    wire        skid_next = skid_valid ? ~head_free : (accept & ~head_free);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_data  <= 64'd0;
            out_last  <= 1'b0;
            out_user  <= 1'b0;
        end else if (head_free) begin
            if (skid_valid) begin
                out_valid <= 1'b1;
                out_data  <= skid_data;
                out_last  <= skid_last;
                out_user  <= skid_user;
            end else begin
                out_valid <= accept;
                out_data  <= s_axis_tdata;
                out_last  <= s_axis_tlast;
                out_user  <= s_axis_tuser;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_valid <= 1'b0;
            skid_data  <= 64'd0;
            skid_last  <= 1'b0;
            skid_user  <= 1'b0;
        end else begin
            skid_valid <= skid_next;
            if (accept & ~head_free) begin
                skid_data <= s_axis_tdata;
                skid_last <= s_axis_tlast;
                skid_user <= s_axis_tuser;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_axis_tready <= 1'b0;
        end else begin
            s_axis_tready <= ~skid_next;
        end
    end

endmodule

`default_nettype wire
