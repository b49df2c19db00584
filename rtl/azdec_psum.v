// ============================================================================
// azdec_psum.v  --  partial-sum read, update and write-back
// ============================================================================

`default_nettype none

module azdec_psum (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         advance,

    // Read requests, one stage ahead of the products (lane l in slice l)
    input  wire [1:0]   read_valid,
    input  wire [15:0]  read_address,

    // Products and beat control of both lanes
    input  wire [1:0]   in_valid,
    input  wire [15:0]  in_address,
    input  wire [7:0]   in_start,
    input  wire [1:0]   in_complete,
    input  wire [3:0]   in_slot,
    input  wire [3:0]   in_marks,
    input  wire [383:0] in_truncated,
    input  wire [15:0]  in_up,

    // Completed sums: SI in bits 23:0 and SQ in bits 47:24 of each lane
    output wire [1:0]   out_valid,
    output wire [3:0]   out_marks,
    output wire [95:0]  out_sum
);

    // ------------------------------------------------------------------------
    // Record memories
    // ------------------------------------------------------------------------

    // Lane 0 uses SRAMs 0 to 5 and lane 1 SRAMs 6 to 11. SRAM k holds bits
    // 32k+31 : 32k of the lane's 192-bit record, in slot order.
    wire [383:0] ram_read_data;
    wire [1:0]   ram_read_enable;
    wire [1:0]   ram_write_enable;
    wire [15:0]  ram_write_address;
    wire [383:0] ram_write_data;

    azdec_psum_ram u_ram0 (
        .clk           (clk),
        .read_enable   (ram_read_enable[0]),
        .read_address  (read_address[7:0]),
        .read_data     (ram_read_data[31:0]),
        .write_enable  (ram_write_enable[0]),
        .write_address (ram_write_address[7:0]),
        .write_data    (ram_write_data[31:0])
    );

    azdec_psum_ram u_ram1 (
        .clk           (clk),
        .read_enable   (ram_read_enable[0]),
        .read_address  (read_address[7:0]),
        .read_data     (ram_read_data[63:32]),
        .write_enable  (ram_write_enable[0]),
        .write_address (ram_write_address[7:0]),
        .write_data    (ram_write_data[63:32])
    );

    azdec_psum_ram u_ram2 (
        .clk           (clk),
        .read_enable   (ram_read_enable[0]),
        .read_address  (read_address[7:0]),
        .read_data     (ram_read_data[95:64]),
        .write_enable  (ram_write_enable[0]),
        .write_address (ram_write_address[7:0]),
        .write_data    (ram_write_data[95:64])
    );

    azdec_psum_ram u_ram3 (
        .clk           (clk),
        .read_enable   (ram_read_enable[0]),
        .read_address  (read_address[7:0]),
        .read_data     (ram_read_data[127:96]),
        .write_enable  (ram_write_enable[0]),
        .write_address (ram_write_address[7:0]),
        .write_data    (ram_write_data[127:96])
    );

    azdec_psum_ram u_ram4 (
        .clk           (clk),
        .read_enable   (ram_read_enable[0]),
        .read_address  (read_address[7:0]),
        .read_data     (ram_read_data[159:128]),
        .write_enable  (ram_write_enable[0]),
        .write_address (ram_write_address[7:0]),
        .write_data    (ram_write_data[159:128])
    );

    azdec_psum_ram u_ram5 (
        .clk           (clk),
        .read_enable   (ram_read_enable[0]),
        .read_address  (read_address[7:0]),
        .read_data     (ram_read_data[191:160]),
        .write_enable  (ram_write_enable[0]),
        .write_address (ram_write_address[7:0]),
        .write_data    (ram_write_data[191:160])
    );

    azdec_psum_ram u_ram6 (
        .clk           (clk),
        .read_enable   (ram_read_enable[1]),
        .read_address  (read_address[15:8]),
        .read_data     (ram_read_data[223:192]),
        .write_enable  (ram_write_enable[1]),
        .write_address (ram_write_address[15:8]),
        .write_data    (ram_write_data[223:192])
    );

    azdec_psum_ram u_ram7 (
        .clk           (clk),
        .read_enable   (ram_read_enable[1]),
        .read_address  (read_address[15:8]),
        .read_data     (ram_read_data[255:224]),
        .write_enable  (ram_write_enable[1]),
        .write_address (ram_write_address[15:8]),
        .write_data    (ram_write_data[255:224])
    );

    azdec_psum_ram u_ram8 (
        .clk           (clk),
        .read_enable   (ram_read_enable[1]),
        .read_address  (read_address[15:8]),
        .read_data     (ram_read_data[287:256]),
        .write_enable  (ram_write_enable[1]),
        .write_address (ram_write_address[15:8]),
        .write_data    (ram_write_data[287:256])
    );

    azdec_psum_ram u_ram9 (
        .clk           (clk),
        .read_enable   (ram_read_enable[1]),
        .read_address  (read_address[15:8]),
        .read_data     (ram_read_data[319:288]),
        .write_enable  (ram_write_enable[1]),
        .write_address (ram_write_address[15:8]),
        .write_data    (ram_write_data[319:288])
    );

    azdec_psum_ram u_ram10 (
        .clk           (clk),
        .read_enable   (ram_read_enable[1]),
        .read_address  (read_address[15:8]),
        .read_data     (ram_read_data[351:320]),
        .write_enable  (ram_write_enable[1]),
        .write_address (ram_write_address[15:8]),
        .write_data    (ram_write_data[351:320])
    );

    azdec_psum_ram u_ram11 (
        .clk           (clk),
        .read_enable   (ram_read_enable[1]),
        .read_address  (read_address[15:8]),
        .read_data     (ram_read_data[383:352]),
        .write_enable  (ram_write_enable[1]),
        .write_address (ram_write_address[15:8]),
        .write_data    (ram_write_data[383:352])
    );

    // ------------------------------------------------------------------------
    // Read, update and write-back per lane
    // ------------------------------------------------------------------------

    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane

            // Beat control
            reg        read_pending;
            reg        write_valid;
            reg [7:0]  write_address;
            reg        write_complete;
            reg [1:0]  write_slot;
            reg [1:0]  write_marks;
            reg        done_valid;
            reg [1:0]  done_marks;
            wire       gclk_control;

            azdec_clock_gate u_gate_control (
                .clk         (clk),
                .enable      (advance),
                .test_enable (scan_en),
                .gclk        (gclk_control)
            );

            always @(posedge gclk_control or negedge rst_n) begin
                if (!rst_n) begin
                    read_pending   <= 1'b0;
                    write_valid    <= 1'b0;
                    write_address  <= 8'd0;
                    write_complete <= 1'b0;
                    write_slot     <= 2'd0;
                    write_marks    <= 2'd0;
                    done_valid     <= 1'b0;
                    done_marks     <= 2'd0;
                end else begin
                    read_pending   <= read_valid[lane];
                    write_valid    <= in_valid[lane];
                    write_address  <= in_address[8 * lane +: 8];
                    write_complete <= in_complete[lane];
                    write_slot     <= in_slot[2 * lane +: 2];
                    write_marks    <= in_marks[2 * lane +: 2];
                    done_valid     <= write_valid & write_complete;
                    done_marks     <= write_marks;
                end
            end

            // SRAM enables follow advance, so a stalled beat is neither
            // read nor written twice.
            assign ram_read_enable[lane]            = advance & read_valid[lane];
            assign ram_write_enable[lane]           = advance & write_valid;
            assign ram_write_address[8 * lane +: 8] = write_address;

            // Read data register, fed straight from the macro outputs
            reg  [191:0] record;
            wire         gclk_record;

            azdec_clock_gate u_gate_record (
                .clk         (clk),
                .enable      (advance & read_pending),
                .test_enable (scan_en),
                .gclk        (gclk_record)
            );

            always @(posedge gclk_record or negedge rst_n) begin
                if (!rst_n) begin
                    record <= 192'd0;
                end else begin
                    record <= ram_read_data[192 * lane +: 192];
                end
            end

            // Add or start
            reg  [191:0] sum;
            reg  [191:0] sum_next;
            wire         gclk_sum;
            integer      f;

            always @(*) begin
                for (f = 0; f < 8; f = f + 1) begin
                    sum_next[24 * f +: 24] = (in_start[4 * lane + f / 2] ? 24'd0 : record[24 * f +: 24])
                                           + in_truncated[192 * lane + 24 * f +: 24]
                                           + {23'd0, in_up[8 * lane + f]};
                end
            end

            azdec_clock_gate u_gate_sum (
                .clk         (clk),
                .enable      (advance & in_valid[lane]),
                .test_enable (scan_en),
                .gclk        (gclk_sum)
            );

            always @(posedge gclk_sum or negedge rst_n) begin
                if (!rst_n) begin
                    sum <= 192'd0;
                end else begin
                    sum <= sum_next;
                end
            end

            assign ram_write_data[192 * lane +: 192] = sum;

            // Completed slot
            reg  [47:0] done_sum;
            wire         gclk_done;

            azdec_clock_gate u_gate_done (
                .clk         (clk),
                .enable      (advance & write_valid & write_complete),
                .test_enable (scan_en),
                .gclk        (gclk_done)
            );

            always @(posedge gclk_done or negedge rst_n) begin
                if (!rst_n) begin
                    done_sum <= 48'd0;
                end else begin
                    done_sum <= sum[48 * write_slot +: 48];
                end
            end

            assign out_valid[lane]          = done_valid;
            assign out_marks[2 * lane +: 2] = done_marks;
            assign out_sum[48 * lane +: 48] = done_sum;
        end
    endgenerate

endmodule

`default_nettype wire
