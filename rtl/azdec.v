// ============================================================================
// azdec.v  --  azimuth deramp decimator, top level
// ============================================================================

`default_nettype none

module azdec #(
    parameter LANES       = 2,
    parameter SCAN_CHAINS = 16
) (
    input  wire                   clk_core,
    input  wire                   rst_core_n,
    input  wire                   clk_reg,
    input  wire                   rst_reg_n,

    input  wire [63:0]            s_axis_tdata,
    input  wire                   s_axis_tvalid,
    output wire                   s_axis_tready,
    input  wire                   s_axis_tlast,
    input  wire                   s_axis_tuser,

    output wire [63:0]            m_axis_tdata,
    output wire                   m_axis_tvalid,
    input  wire                   m_axis_tready,
    output wire                   m_axis_tlast,
    output wire                   m_axis_tuser,

    input  wire                   reg_req,
    input  wire                   reg_we,
    input  wire [7:0]             reg_addr,
    input  wire [31:0]            reg_wdata,
    output wire                   reg_ack,
    output wire [31:0]            reg_rdata,

    input  wire                   scan_en,
    input  wire                   scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [SCAN_CHAINS-1:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [SCAN_CHAINS-1:0] scan_out
);

    // Only two lanes are built. Any other value names a module that does not
    // exist, so elaboration stops.
    generate
        if (LANES != 2) begin : g_lanes_check
            azdec_only_lanes_2_is_built u_lanes_check ();
        end
    endgenerate

    // Chains are stitched after placement
    assign scan_out = {SCAN_CHAINS{1'b0}};

    // ------------------------------------------------------------------------
    // Reset and register port
    // ------------------------------------------------------------------------

    wire rst_n;

    azdec_reset_sync u_rst_core_sync (
        .clk       (clk_core),
        .rst_n_in  (rst_core_n),
        .scan_mode (scan_mode),
        .rst_n_out (rst_n)
    );

    wire        access;
    wire        access_we;
    wire [7:0]  access_addr;
    wire [31:0] access_wdata;
    wire [31:0] access_rdata;

    azdec_reg_port u_reg_port (
        .clk_reg      (clk_reg),
        .rst_reg_n    (rst_reg_n),
        .clk_core     (clk_core),
        .rst_core_n   (rst_core_n),
        .scan_mode    (scan_mode),
        .reg_req      (reg_req),
        .reg_we       (reg_we),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .access       (access),
        .access_we    (access_we),
        .access_addr  (access_addr),
        .access_wdata (access_wdata),
        .access_rdata (access_rdata)
    );

    wire [255:0] bank0_taps;
    wire [255:0] bank1_taps;
    wire         activate;
    wire         line_start;
    wire         out_line_start;
    wire         evt_short_line;
    wire         evt_long_line;
    wire         evt_dropped;
    wire         advance;
    wire         saturated_transfer;
    wire         commit;
    wire [31:0]  k0;
    wire [31:0]  k1;
    wire [31:0]  k2;
    wire [31:0]  t_start;
    wire [31:0]  dt;
    wire [31:0]  t_out_start;
    wire [9:0]   strip_len;
    wire         bank;
    wire         armed;
    wire         busy;
    wire [9:0]   armed_strip_len;
    wire         armed_bank;

    azdec_regs u_regs (
        .clk            (clk_core),
        .rst_n          (rst_n),
        .access         (access),
        .access_we      (access_we),
        .access_addr    (access_addr),
        .access_wdata   (access_wdata),
        .access_rdata   (access_rdata),
        .bank0_taps     (bank0_taps),
        .bank1_taps     (bank1_taps),
        .activate       (activate),
        .evt_short_line (evt_short_line),
        .evt_long_line  (evt_long_line),
        .evt_dropped    (evt_dropped),
        .advance        (advance),
        .saturated_transfer (saturated_transfer),
        .commit         (commit),
        .k0             (k0),
        .k1             (k1),
        .k2             (k2),
        .t_start        (t_start),
        .dt             (dt),
        .t_out_start    (t_out_start),
        .strip_len      (strip_len),
        .bank           (bank),
        .armed          (armed),
        .busy           (busy),
        .armed_bank     (armed_bank)
    );

    // ------------------------------------------------------------------------
    // Seeds
    // ------------------------------------------------------------------------

    wire [39:0] dr_p0;
    wire [39:0] dr_d0;
    wire [39:0] dr_e;
    wire [39:0] rr_p0;
    wire [39:0] rr_d0;
    wire [39:0] rr_e;

    azdec_seed u_seed (
        .clk             (clk_core),
        .rst_n           (rst_n),
        .commit          (commit),
        .k0              (k0),
        .k1              (k1),
        .k2              (k2),
        .t_start         (t_start),
        .dt              (dt),
        .t_out_start     (t_out_start),
        .strip_len       (strip_len),
        .bank            (bank),
        .armed           (armed),
        .busy            (busy),
        .armed_strip_len (armed_strip_len),
        .armed_bank      (armed_bank),
        .activate        (activate),
        .line_start      (line_start),
        .dr_p0           (dr_p0),
        .dr_d0           (dr_d0),
        .dr_e            (dr_e),
        .out_line_start  (out_line_start),
        .rr_p0           (rr_p0),
        .rr_d0           (rr_d0),
        .rr_e            (rr_e)
    );

    // ------------------------------------------------------------------------
    // Input buffer and line control
    // ------------------------------------------------------------------------

    wire        head_valid;
    wire [63:0] head_data;
    wire        head_last;
    wire        head_user;
    wire        head_ready;

    azdec_axis_in u_axis_in (
        .clk           (clk_core),
        .rst_n         (rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tuser  (s_axis_tuser),
        .out_valid     (head_valid),
        .out_data      (head_data),
        .out_last      (head_last),
        .out_user      (head_user),
        .out_ready     (head_ready)
    );

    wire        beat_valid;
    wire [63:0] beat_data;
    wire [22:0] beat_control;

    azdec_line_ctrl u_line_ctrl (
        .clk             (clk_core),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .advance         (advance),
        .in_valid        (head_valid),
        .in_data         (head_data),
        .in_last         (head_last),
        .in_user         (head_user),
        .in_ready        (head_ready),
        .armed           (armed),
        .busy            (busy),
        .armed_strip_len (armed_strip_len),
        .armed_bank      (armed_bank),
        .beat_valid      (beat_valid),
        .beat_data       (beat_data),
        .beat_control    (beat_control),
        .activate        (activate),
        .line_start      (line_start),
        .out_line_start  (out_line_start),
        .evt_short_line  (evt_short_line),
        .evt_long_line   (evt_long_line),
        .evt_dropped     (evt_dropped)
    );

    // ------------------------------------------------------------------------
    // Deramp phase and phasors
    // ------------------------------------------------------------------------

    wire        dr_index_valid;
    wire [11:0] dr_index0;
    wire [11:0] dr_index1;

    azdec_phase_gen u_dr_phase (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .advance     (advance),
        .in_valid    (beat_valid),
        .in_first    (beat_control[0]),
        .seed_p0     (dr_p0),
        .seed_d0     (dr_d0),
        .seed_e      (dr_e),
        .index_valid (dr_index_valid),
        .index0      (dr_index0),
        .index1      (dr_index1)
    );

    wire [17:0] dr_cosine0;
    wire [17:0] dr_sine0;
    wire [17:0] dr_cosine1;
    wire [17:0] dr_sine1;

    azdec_phasor_rom u_dr_phasor0 (
        .clk      (clk_core),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .advance  (advance),
        .in_valid (dr_index_valid),
        .index    (dr_index0),
        .cosine   (dr_cosine0),
        .sine     (dr_sine0)
    );

    azdec_phasor_rom u_dr_phasor1 (
        .clk      (clk_core),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .advance  (advance),
        .in_valid (dr_index_valid),
        .index    (dr_index1),
        .cosine   (dr_cosine1),
        .sine     (dr_sine1)
    );

    // ------------------------------------------------------------------------
    // Deramp
    // ------------------------------------------------------------------------

    wire        dr_valid0;
    wire        dr_valid1;
    wire [22:0] dr_control0;
    wire [22:0] dr_control1;
    wire [23:0] dr_i0;
    wire [23:0] dr_q0;
    wire        dr_i_up0;
    wire        dr_q_up0;
    wire [23:0] dr_i1;
    wire [23:0] dr_q1;
    wire        dr_i_up1;
    wire        dr_q_up1;

    azdec_deramp u_deramp0 (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .advance     (advance),
        .in_valid    (beat_valid),
        .in_control  (beat_control),
        .in_bin      (beat_data[31:0]),
        .cosine      (dr_cosine0),
        .sine        (dr_sine0),
        .out_valid   (dr_valid0),
        .out_control (dr_control0),
        .out_i       (dr_i0),
        .out_q       (dr_q0),
        .out_i_up    (dr_i_up0),
        .out_q_up    (dr_q_up0)
    );

    azdec_deramp u_deramp1 (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .advance     (advance),
        .in_valid    (beat_valid),
        .in_control  (beat_control),
        .in_bin      (beat_data[63:32]),
        .cosine      (dr_cosine1),
        .sine        (dr_sine1),
        .out_valid   (dr_valid1),
        .out_control (dr_control1),
        .out_i       (dr_i1),
        .out_q       (dr_q1),
        .out_i_up    (dr_i_up1),
        .out_q_up    (dr_q_up1)
    );

    // ------------------------------------------------------------------------
    // Polyphase filter
    // ------------------------------------------------------------------------

    // Lane 1 repeats lane 0's beat control, so only lane 0's copy leaves the
    // lanes beyond its own unit.
    wire [1:0]   early_valid;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [1:0]   early_first;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [15:0]  early_address;
    wire [1:0]   product_valid;
    wire [15:0]  product_address;
    wire [7:0]   product_start;
    wire [1:0]   product_complete;
    wire [3:0]   product_slot;
    wire [3:0]   product_marks;
    wire [383:0] product_truncated;
    wire [15:0]  product_up;

    azdec_polyphase u_polyphase0 (
        .clk           (clk_core),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .advance       (advance),
        .in_valid      (dr_valid0),
        .in_control    (dr_control0),
        .in_i          (dr_i0),
        .in_q          (dr_q0),
        .in_i_up       (dr_i_up0),
        .in_q_up       (dr_q_up0),
        .bank0_taps    (bank0_taps),
        .bank1_taps    (bank1_taps),
        .early_valid   (early_valid[0]),
        .early_first   (early_first[0]),
        .early_address (early_address[7:0]),
        .out_valid     (product_valid[0]),
        .out_address   (product_address[7:0]),
        .out_start     (product_start[3:0]),
        .out_complete  (product_complete[0]),
        .out_slot      (product_slot[1:0]),
        .out_marks     (product_marks[1:0]),
        .out_truncated (product_truncated[191:0]),
        .out_up        (product_up[7:0])
    );

    azdec_polyphase u_polyphase1 (
        .clk           (clk_core),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .advance       (advance),
        .in_valid      (dr_valid1),
        .in_control    (dr_control1),
        .in_i          (dr_i1),
        .in_q          (dr_q1),
        .in_i_up       (dr_i_up1),
        .in_q_up       (dr_q_up1),
        .bank0_taps    (bank0_taps),
        .bank1_taps    (bank1_taps),
        .early_valid   (early_valid[1]),
        .early_first   (early_first[1]),
        .early_address (early_address[15:8]),
        .out_valid     (product_valid[1]),
        .out_address   (product_address[15:8]),
        .out_start     (product_start[7:4]),
        .out_complete  (product_complete[1]),
        .out_slot      (product_slot[3:2]),
        .out_marks     (product_marks[3:2]),
        .out_truncated (product_truncated[383:192]),
        .out_up        (product_up[15:8])
    );

    // ------------------------------------------------------------------------
    // Partial sums
    // ------------------------------------------------------------------------

    wire [1:0]  done_valid;
    wire [3:0]  done_marks;
    wire [95:0] done_sum;

    azdec_psum u_psum (
        .clk          (clk_core),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .advance      (advance),
        .read_valid   (early_valid),
        .read_address (early_address),
        .in_valid     (product_valid),
        .in_address   (product_address),
        .in_start     (product_start),
        .in_complete  (product_complete),
        .in_slot      (product_slot),
        .in_marks     (product_marks),
        .in_truncated (product_truncated),
        .in_up        (product_up),
        .out_valid    (done_valid),
        .out_marks    (done_marks),
        .out_sum      (done_sum)
    );

    // ------------------------------------------------------------------------
    // Reramp phase and phasors
    // ------------------------------------------------------------------------

    // Lane 0's tap stage paces the recursion, so its phasors meet the
    // completed sums at the reramp input.
    wire        rr_index_valid;
    wire [11:0] rr_index0;
    wire [11:0] rr_index1;

    azdec_phase_gen u_rr_phase (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .advance     (advance),
        .in_valid    (early_valid[0]),
        .in_first    (early_first[0]),
        .seed_p0     (rr_p0),
        .seed_d0     (rr_d0),
        .seed_e      (rr_e),
        .index_valid (rr_index_valid),
        .index0      (rr_index0),
        .index1      (rr_index1)
    );

    wire [17:0] rr_cosine0;
    wire [17:0] rr_sine0;
    wire [17:0] rr_cosine1;
    wire [17:0] rr_sine1;

    azdec_phasor_rom u_rr_phasor0 (
        .clk      (clk_core),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .advance  (advance),
        .in_valid (rr_index_valid),
        .index    (rr_index0),
        .cosine   (rr_cosine0),
        .sine     (rr_sine0)
    );

    azdec_phasor_rom u_rr_phasor1 (
        .clk      (clk_core),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .advance  (advance),
        .in_valid (rr_index_valid),
        .index    (rr_index1),
        .cosine   (rr_cosine1),
        .sine     (rr_sine1)
    );

    // ------------------------------------------------------------------------
    // Reramp
    // ------------------------------------------------------------------------

    /* verilator lint_off UNUSEDSIGNAL */
    wire [1:0]  rr_valid;
    wire [3:0]  rr_marks;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [37:0] rr_real;
    wire [1:0]  rr_real_half;
    wire [1:0]  rr_real_sticky;
    wire [37:0] rr_imag;
    wire [1:0]  rr_imag_half;
    wire [1:0]  rr_imag_sticky;

    azdec_reramp u_reramp0 (
        .clk             (clk_core),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .advance         (advance),
        .in_valid        (done_valid[0]),
        .in_marks        (done_marks[1:0]),
        .in_sum          (done_sum[47:0]),
        .cosine          (rr_cosine0),
        .sine            (rr_sine0),
        .out_valid       (rr_valid[0]),
        .out_marks       (rr_marks[1:0]),
        .out_real        (rr_real[18:0]),
        .out_real_half   (rr_real_half[0]),
        .out_real_sticky (rr_real_sticky[0]),
        .out_imag        (rr_imag[18:0]),
        .out_imag_half   (rr_imag_half[0]),
        .out_imag_sticky (rr_imag_sticky[0])
    );

    azdec_reramp u_reramp1 (
        .clk             (clk_core),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .advance         (advance),
        .in_valid        (done_valid[1]),
        .in_marks        (done_marks[3:2]),
        .in_sum          (done_sum[95:48]),
        .cosine          (rr_cosine1),
        .sine            (rr_sine1),
        .out_valid       (rr_valid[1]),
        .out_marks       (rr_marks[3:2]),
        .out_real        (rr_real[37:19]),
        .out_real_half   (rr_real_half[1]),
        .out_real_sticky (rr_real_sticky[1]),
        .out_imag        (rr_imag[37:19]),
        .out_imag_half   (rr_imag_half[1]),
        .out_imag_sticky (rr_imag_sticky[1])
    );

    // ------------------------------------------------------------------------
    // Output
    // ------------------------------------------------------------------------

    azdec_out u_out (
        .clk            (clk_core),
        .rst_n          (rst_n),
        .in_valid       (rr_valid[0]),
        .in_marks       (rr_marks[1:0]),
        .in_real        (rr_real),
        .in_real_half   (rr_real_half),
        .in_real_sticky (rr_real_sticky),
        .in_imag        (rr_imag),
        .in_imag_half   (rr_imag_half),
        .in_imag_sticky (rr_imag_sticky),
        .advance        (advance),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tuser   (m_axis_tuser),
        .saturated_transfer (saturated_transfer)
    );

endmodule

`default_nettype wire
