// ============================================================================
// azdec_psum_tail.v  --  partial sums to output port, for proofs
// ============================================================================

`default_nettype none

// The units after the partial-sum stage, wired as in azdec.v. The phasors
// and every input of the partial sums are free, so a proof here covers any
// behaviour of the units ahead of them.
module azdec_psum_tail (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [1:0]   read_valid,
    input  wire [15:0]  read_address,
    input  wire [1:0]   in_valid,
    input  wire [15:0]  in_address,
    input  wire [7:0]   in_start,
    input  wire [1:0]   in_complete,
    input  wire [3:0]   in_slot,
    input  wire [3:0]   in_marks,
    input  wire [383:0] in_truncated,
    input  wire [15:0]  in_up,

    input  wire [17:0]  cosine0,
    input  wire [17:0]  sine0,
    input  wire [17:0]  cosine1,
    input  wire [17:0]  sine1,

    output wire         advance,
    output wire [63:0]  m_axis_tdata,
    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,
    output wire         m_axis_tlast,
    output wire         m_axis_tuser
);

    // ------------------------------------------------------------------------
    // Partial sums
    // ------------------------------------------------------------------------

    wire [1:0]  done_valid;
    wire [3:0]  done_marks;
    wire [95:0] done_sum;

    azdec_psum u_psum (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .advance      (advance),
        .read_valid   (read_valid),
        .read_address (read_address),
        .in_valid     (in_valid),
        .in_address   (in_address),
        .in_start     (in_start),
        .in_complete  (in_complete),
        .in_slot      (in_slot),
        .in_marks     (in_marks),
        .in_truncated (in_truncated),
        .in_up        (in_up),
        .out_valid    (done_valid),
        .out_marks    (done_marks),
        .out_sum      (done_sum)
    );

    // ------------------------------------------------------------------------
    // Reramp
    // ------------------------------------------------------------------------

    wire [1:0]  rr_valid;
    wire [3:0]  rr_marks;
    wire [37:0] rr_real;
    wire [1:0]  rr_real_half;
    wire [1:0]  rr_real_sticky;
    wire [37:0] rr_imag;
    wire [1:0]  rr_imag_half;
    wire [1:0]  rr_imag_sticky;

    azdec_reramp u_reramp0 (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .advance         (advance),
        .in_valid        (done_valid[0]),
        .in_marks        (done_marks[1:0]),
        .in_sum          (done_sum[47:0]),
        .cosine          (cosine0),
        .sine            (sine0),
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
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .advance         (advance),
        .in_valid        (done_valid[1]),
        .in_marks        (done_marks[3:2]),
        .in_sum          (done_sum[95:48]),
        .cosine          (cosine1),
        .sine            (sine1),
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
        .clk            (clk),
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
        .m_axis_tuser   (m_axis_tuser)
    );

endmodule

`default_nettype wire
