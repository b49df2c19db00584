// ============================================================================
// azdec_regs.v  --  register map, status and coefficient banks
// ============================================================================

`default_nettype none

module azdec_regs (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         access,
    input  wire         access_we,
    input  wire [7:0]   access_addr,
    input  wire [31:0]  access_wdata,
    output wire [31:0]  access_rdata,

    output wire [255:0] bank0_taps,
    output wire [255:0] bank1_taps,

    input  wire         activate,
    input  wire         evt_short_line,
    input  wire         evt_long_line,
    input  wire         evt_dropped,
    input  wire         advance,
    input  wire         saturated_transfer,

    output wire         commit,
    output wire [31:0]  k0,
    output wire [31:0]  k1,
    output wire [31:0]  k2,
    output wire [31:0]  t_start,
    output wire [31:0]  dt,
    output wire [31:0]  t_out_start,
    output wire [9:0]   strip_len,
    output wire         bank,

    input  wire         armed,
    input  wire         busy,
    input  wire         armed_bank
);

    // ------------------------------------------------------------------------
    // Addresses
    // ------------------------------------------------------------------------

    localparam [7:0] ADDR_ID          = 8'h00;
    localparam [7:0] ADDR_CONTROL     = 8'h01;
    localparam [7:0] ADDR_STATUS      = 8'h02;
    localparam [7:0] ADDR_SAT_COUNT   = 8'h03;
    localparam [7:0] ADDR_K0          = 8'h04;
    localparam [7:0] ADDR_K1          = 8'h05;
    localparam [7:0] ADDR_K2          = 8'h06;
    localparam [7:0] ADDR_T_START     = 8'h08;
    localparam [7:0] ADDR_DT          = 8'h09;
    localparam [7:0] ADDR_T_OUT_START = 8'h0A;
    localparam [7:0] ADDR_STRIP_LEN   = 8'h0B;
    localparam [7:0] ADDR_BANK        = 8'h0C;

    localparam [31:0] ID_VALUE        = 32'h415A4401;
    localparam [31:0] ID_VALUE_2      = 32'h415A4402;
    localparam [9:0]  STRIP_LEN_RESET = 10'd512;

    wire write = access & access_we;

    wire select_bank0_tap = (access_addr[7:4] == 4'h1);
    wire select_bank1_tap = (access_addr[7:4] == 4'h2);
    wire [3:0] tap_index  = access_addr[3:0];

    // ------------------------------------------------------------------------
    // Shadow set
    // ------------------------------------------------------------------------

    reg [31:0] k0_q;
    reg [31:0] k1_q;
    reg [31:0] k2_q;
    reg [31:0] t_start_q;
    reg [31:0] dt_q;
    reg [31:0] t_out_start_q;
    reg [9:0]  strip_len_q;
    reg        bank_q;
    reg        commit_q;

    wire strip_len_legal = (access_wdata[31:10] == 22'd0) &&
                           (access_wdata[0] == 1'b0) &&
                           (access_wdata[9:0] >= 10'd64) &&
                           (access_wdata[9:0] <= 10'd512);

    wire strip_len_refused = write && (access_addr == ADDR_STRIP_LEN) && !strip_len_legal;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            k0_q          <= 32'd0;
            k1_q          <= 32'd0;
            k2_q          <= 32'd0;
            t_start_q     <= 32'd0;
            dt_q          <= 32'd0;
            t_out_start_q <= 32'd0;
            strip_len_q   <= STRIP_LEN_RESET;
            bank_q        <= 1'b0;
            commit_q      <= 1'b0;
        end else begin
            commit_q <= write && (access_addr == ADDR_CONTROL) && access_wdata[0];

            if (write) begin
                case (access_addr)
                    ADDR_K0:          k0_q          <= access_wdata;
                    ADDR_K1:          k1_q          <= access_wdata;
                    ADDR_K2:          k2_q          <= access_wdata;
                    ADDR_T_START:     t_start_q     <= access_wdata;
                    ADDR_DT:          dt_q          <= access_wdata;
                    ADDR_T_OUT_START: t_out_start_q <= access_wdata;
                    ADDR_STRIP_LEN: begin
                        if (strip_len_legal) begin
                            strip_len_q <= access_wdata[9:0];
                        end
                    end
                    ADDR_BANK:        bank_q        <= access_wdata[0];
                    default: ;
                endcase
            end
        end
    end

    assign commit      = commit_q;
    assign k0          = k0_q;
    assign k1          = k1_q;
    assign k2          = k2_q;
    assign t_start     = t_start_q;
    assign dt          = dt_q;
    assign t_out_start = t_out_start_q;
    assign strip_len   = strip_len_q;
    assign bank        = bank_q;

    // ------------------------------------------------------------------------
    // Active set and draining
    // ------------------------------------------------------------------------

    reg       active;
    reg       active_bank;
    reg       draining;
    reg       drain_bank;
    reg [4:0] drain_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active      <= 1'b0;
            active_bank <= 1'b0;
            draining    <= 1'b0;
            drain_bank  <= 1'b0;
            drain_count <= 5'd0;
        end else begin
            if (activate) begin
                active      <= 1'b1;
                active_bank <= armed_bank;
            end

            // Count 32 advancing cycles from the activation that changed the bank
            if (activate && active && (armed_bank != active_bank)) begin
                draining    <= 1'b1;
                drain_bank  <= active_bank;
                drain_count <= 5'd0;
            end else if (draining && advance) begin
                drain_count <= drain_count + 5'd1;
                if (drain_count == 5'd31) begin
                    draining <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Coefficient banks
    // ------------------------------------------------------------------------

    wire bank0_locked = (armed && !armed_bank) ||
                        (active && !active_bank) ||
                        (draining && !drain_bank);
    wire bank1_locked = (armed && armed_bank) ||
                        (active && active_bank) ||
                        (draining && drain_bank);

    wire tap_write_refused = write && ((select_bank0_tap && bank0_locked) ||
                                       (select_bank1_tap && bank1_locked));

    reg [255:0] bank0_q;
    reg [255:0] bank1_q;

    genvar tap;
    generate
        for (tap = 0; tap < 16; tap = tap + 1) begin : g_tap
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    bank0_q[16*tap +: 16] <= 16'd0;
                    bank1_q[16*tap +: 16] <= 16'd0;
                end else begin
                    if (write && select_bank0_tap && (tap_index == tap) && !bank0_locked) begin
                        bank0_q[16*tap +: 16] <= access_wdata[15:0];
                    end
                    if (write && select_bank1_tap && (tap_index == tap) && !bank1_locked) begin
                        bank1_q[16*tap +: 16] <= access_wdata[15:0];
                    end
                end
            end
        end
    endgenerate

    assign bank0_taps = bank0_q;
    assign bank1_taps = bank1_q;

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    // Sticky bits 12:8. An event in the cycle of a clearing write wins.
    reg  [4:0] sticky;

    wire [4:0] sticky_event = {evt_dropped,
                               tap_write_refused,
                               evt_long_line,
                               evt_short_line,
                               strip_len_refused};

    wire [4:0] sticky_clear = (write && (access_addr == ADDR_STATUS)) ?
                              access_wdata[12:8] : 5'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sticky <= 5'd0;
        end else begin
            sticky <= (sticky & ~sticky_clear) | sticky_event;
        end
    end

    wire [31:0] status_word = {19'd0,
                               sticky,
                               3'd0,
                               draining,
                               active_bank,
                               active,
                               busy,
                               armed};

    // ------------------------------------------------------------------------
    // Saturation count and status
    // ------------------------------------------------------------------------

    // A clearing write and a count in the same cycle leave a count of one,
    // and the sticky bit stays set, as the other sticky bits do.
    reg        saturated;
    reg [15:0] sat_count;

    wire saturated_clear = write && (access_addr == ADDR_STATUS) && access_wdata[13];
    wire sat_count_clear = write && (access_addr == ADDR_SAT_COUNT);
    wire sat_count_full  = (sat_count == 16'hffff);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            saturated <= 1'b0;
        end else begin
            saturated <= (saturated & ~saturated_clear) | saturated_transfer;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sat_count <= 16'd0;
        end else if (sat_count_clear) begin
            sat_count <= {15'd0, saturated_transfer};
        end else if (saturated_transfer && !sat_count_full) begin
            sat_count <= sat_count + 16'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    reg [31:0] read_value;
    reg [31:0] rdata_q;

    always @(*) begin
        read_value = 32'd0;
        case (access_addr)
            ADDR_ID:          read_value = ID_VALUE;
            ADDR_STATUS:      read_value = status_word;
            ADDR_K0:          read_value = k0_q;
            ADDR_K1:          read_value = k1_q;
            ADDR_K2:          read_value = k2_q;
            ADDR_T_START:     read_value = t_start_q;
            ADDR_DT:          read_value = dt_q;
            ADDR_T_OUT_START: read_value = t_out_start_q;
            ADDR_STRIP_LEN:   read_value = {22'd0, strip_len_q};
            ADDR_BANK:        read_value = {31'd0, bank_q};
            default: begin
                if (select_bank0_tap) begin
                    read_value = {16'd0, bank0_q[16*tap_index +: 16]};
                end else if (select_bank1_tap) begin
                    read_value = {16'd0, bank1_q[16*tap_index +: 16]};
                end
            end
        endcase
    end

    // The released read-data mux and its enable stay a net of their own.
    // Behind it only the bits that differ from the released map are chosen
    // (version field, STATUS bit 13, SAT_COUNT in bits 15:0, where the
    // released map reads 0), so that the layout's ECO adds only this level.
    (* keep *)
    wire [31:0] rdata_released = access ? read_value : rdata_q;

    reg  [31:0] rdata_next;

    always @(*) begin
        rdata_next = rdata_released;
        if (access && (access_addr == ADDR_ID)) begin
            rdata_next[1:0] = ID_VALUE_2[1:0];
        end
        if (access && (access_addr == ADDR_STATUS)) begin
            rdata_next[13] = saturated;
        end
        if (access && (access_addr == ADDR_SAT_COUNT)) begin
            rdata_next[15:0] = sat_count;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rdata_q <= 32'd0;
        end else begin
            rdata_q <= rdata_next;
        end
    end

    assign access_rdata = rdata_q;

endmodule

`default_nettype wire
