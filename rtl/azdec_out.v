// ============================================================================
// azdec_out.v  --  output rounding, saturation and stream buffer
// ============================================================================

`default_nettype none

module azdec_out (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        in_valid,
    input  wire [1:0]  in_marks,
    input  wire [37:0] in_real,
    input  wire [1:0]  in_real_half,
    input  wire [1:0]  in_real_sticky,
    input  wire [37:0] in_imag,
    input  wire [1:0]  in_imag_half,
    input  wire [1:0]  in_imag_sticky,

    output reg         advance,

    output reg  [63:0] m_axis_tdata,
    output reg         m_axis_tvalid,
    input  wire        m_axis_tready,
    output reg         m_axis_tlast,
    output reg         m_axis_tuser,

    output reg         saturated_transfer
);

    // ------------------------------------------------------------------------
    // Round half to even and saturate
    // ------------------------------------------------------------------------

    reg  [63:0] result;
    reg  [3:0]  clipped;
    reg  [19:0] rounded;
    integer     lane;
    integer     part;

    always @(*) begin
        for (lane = 0; lane < 2; lane = lane + 1) begin
            for (part = 0; part < 2; part = part + 1) begin
                if (part == 0) begin
                    rounded = {in_real[19 * lane + 18], in_real[19 * lane +: 19]}
                            + {19'd0, in_real_half[lane] & (in_real_sticky[lane] | in_real[19 * lane])};
                end else begin
                    rounded = {in_imag[19 * lane + 18], in_imag[19 * lane +: 19]}
                            + {19'd0, in_imag_half[lane] & (in_imag_sticky[lane] | in_imag[19 * lane])};
                end
                clipped[2 * lane + part] = 1'b1;
                if (!rounded[19] && (rounded[18:15] != 4'b0000)) begin
                    result[32 * lane + 16 * part +: 16] = 16'h7fff;
                end else if (rounded[19] && (rounded[18:15] != 4'b1111)) begin
                    result[32 * lane + 16 * part +: 16] = 16'h8000;
                end else begin
                    result[32 * lane + 16 * part +: 16] = rounded[15:0];
                    clipped[2 * lane + part] = 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stream buffer
    // ------------------------------------------------------------------------

    // The output register holds the head and three entries wait behind it.
    // A beat pushed at one edge can be followed by one more push before the
    // registered advance falls, so advance is taken from the count bound
    // after this edge and a pop is never assumed.
    localparam CAPACITY = 4;

    wire        push = advance & in_valid;
    wire [65:0] beat = {in_marks, result};
    wire        take = ~m_axis_tvalid | m_axis_tready;

    reg  [65:0] entry [0:2];
    reg  [1:0]  read_pointer;
    reg  [1:0]  write_pointer;
    reg  [1:0]  waiting;

    wire        waiting_any = (waiting != 2'd0);
    wire        entry_read  = take & waiting_any;
    wire        entry_write = push & ~(take & ~waiting_any);
    wire [2:0]  held        = {2'b00, m_axis_tvalid} + {1'b0, waiting};
    wire [2:0]  held_bound  = held + {2'b00, push};

    wire [1:0]  read_pointer_next  = (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
    wire [1:0]  write_pointer_next = (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
    wire [65:0] head = (read_pointer == 2'd2) ? entry[2] :
                       (read_pointer == 2'd1) ? entry[1] : entry[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            advance <= 1'b0;
        end else begin
            advance <= (held_bound <= CAPACITY - 1);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry[0]      <= 66'd0;
            entry[1]      <= 66'd0;
            entry[2]      <= 66'd0;
            write_pointer <= 2'd0;
        end else if (entry_write) begin
            if (write_pointer == 2'd0) begin
                entry[0] <= beat;
            end
            if (write_pointer == 2'd1) begin
                entry[1] <= beat;
            end
            if (write_pointer == 2'd2) begin
                entry[2] <= beat;
            end
            write_pointer <= write_pointer_next;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= 2'd0;
        end else if (entry_read) begin
            read_pointer <= read_pointer_next;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting <= 2'd0;
        end else if (entry_write & ~entry_read) begin
            waiting <= waiting + 2'd1;
        end else if (entry_read & ~entry_write) begin
            waiting <= waiting - 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Saturation flag of each beat
    // ------------------------------------------------------------------------

    // The flag travels beside its beat in registers of its own, so that the
    // beat's registers keep their names and contents.
    wire       beat_saturated = |clipped;
    reg  [2:0] entry_saturated;
    reg        head_saturated;

    wire       head_entry_saturated = (read_pointer == 2'd2) ? entry_saturated[2] :
                                      (read_pointer == 2'd1) ? entry_saturated[1] : entry_saturated[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_saturated <= 3'd0;
        end else if (entry_write) begin
            if (write_pointer == 2'd0) begin
                entry_saturated[0] <= beat_saturated;
            end
            if (write_pointer == 2'd1) begin
                entry_saturated[1] <= beat_saturated;
            end
            if (write_pointer == 2'd2) begin
                entry_saturated[2] <= beat_saturated;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_saturated <= 1'b0;
        end else if (take) begin
            if (waiting_any) begin
                head_saturated <= head_entry_saturated;
            end else if (push) begin
                head_saturated <= beat_saturated;
            end else begin
                head_saturated <= 1'b0;
            end
        end
    end

    // A transfer of a saturated beat, one cycle later
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            saturated_transfer <= 1'b0;
        end else begin
            saturated_transfer <= m_axis_tvalid & m_axis_tready & head_saturated;
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tvalid <= 1'b0;
            m_axis_tdata  <= 64'd0;
            m_axis_tlast  <= 1'b0;
            m_axis_tuser  <= 1'b0;
        end else if (take) begin
            if (waiting_any) begin
                m_axis_tvalid <= 1'b1;
                m_axis_tuser  <= head[65];
                m_axis_tlast  <= head[64];
                m_axis_tdata  <= head[63:0];
            end else if (push) begin
                m_axis_tvalid <= 1'b1;
                m_axis_tuser  <= beat[65];
                m_axis_tlast  <= beat[64];
                m_axis_tdata  <= beat[63:0];
            end else begin
                m_axis_tvalid <= 1'b0;
            end
        end
    end

endmodule

`default_nettype wire
