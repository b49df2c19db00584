// ============================================================================
// azdec_seed.v  --  line seeds across a burst and commit multiplier
// ============================================================================

`default_nettype none

module azdec_seed (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        commit,
    input  wire [31:0] k0,
    input  wire [31:0] k1,
    input  wire [31:0] k2,
    input  wire [31:0] t_start,
    input  wire [31:0] dt,
    input  wire [31:0] t_out_start,
    input  wire [9:0]  strip_len,
    input  wire        bank,

    output wire        armed,
    output wire        busy,
    output wire [9:0]  armed_strip_len,
    output wire        armed_bank,

    input  wire        activate,
    input  wire        line_start,
    output wire [39:0] dr_p0,
    output wire [39:0] dr_d0,
    output wire [39:0] dr_e,

    input  wire        out_line_start,
    output wire [39:0] rr_p0,
    output wire [39:0] rr_d0,
    output wire [39:0] rr_e
);

    // ------------------------------------------------------------------------
    // Widths
    // ------------------------------------------------------------------------

    // Multiplier operand, iterated one bit a cycle. The widest is
    // cD = K1*2^8 + K2, which needs 41 bits signed. The time products use
    // t0 (32 bits) and d = 4*DT (34 bits) here.
    localparam M_W = 41;

    // Multiplicand. The widest is the reramp tau2 = 2*(4*DT)^2, up to 2^67,
    // which needs 69 bits signed. tau1 = d*(2*t0 + d) stays below 3*2^65.
    localparam A_W = 69;

    localparam S_W = 60;

    localparam [5:0] LAST_STEP = M_W;
    localparam [4:0] OP_COUNT  = 5'd24;

    // ------------------------------------------------------------------------
    // Committed set
    // ------------------------------------------------------------------------

    reg        armed_q;
    reg        busy_q;
    reg [9:0]  strip_len_q;
    reg        bank_q;
    reg [31:0] k0_q;
    reg [31:0] k1_q;
    reg [31:0] k2_q;
    reg [31:0] t_start_q;
    reg [31:0] dt_q;
    reg [31:0] t_out_start_q;

    reg [4:0]  operation;
    reg [5:0]  step;
    reg        last_step;

    wire finish = busy_q && (step == 6'd0) && (operation == OP_COUNT);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed_q       <= 1'b0;
            busy_q        <= 1'b0;
            strip_len_q   <= 10'd0;
            bank_q        <= 1'b0;
            k0_q          <= 32'd0;
            k1_q          <= 32'd0;
            k2_q          <= 32'd0;
            t_start_q     <= 32'd0;
            dt_q          <= 32'd0;
            t_out_start_q <= 32'd0;
        end else if (commit) begin
            armed_q       <= 1'b1;
            busy_q        <= 1'b1;
            strip_len_q   <= strip_len;
            bank_q        <= bank;
            k0_q          <= k0;
            k1_q          <= k1;
            k2_q          <= k2;
            t_start_q     <= t_start;
            dt_q          <= dt;
            t_out_start_q <= t_out_start;
        end else if (finish) begin
            busy_q <= 1'b0;
        end
    end

    assign armed           = armed_q;
    assign busy            = busy_q;
    assign armed_strip_len = strip_len_q;
    assign armed_bank      = bank_q;

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    // Operation n = 12*r + 4*k + j, with r the recursion (deramp, reramp),
    // k the time term (tau0, tau1, tau2) and j the product (tau, cP, cD, cE).
    // Step 0 stores the previous result and loads the next operands, steps
    // 1 to 41 shift and add.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operation <= 5'd0;
            step      <= 6'd0;
            last_step <= 1'b0;
        end else if (commit) begin
            operation <= 5'd0;
            step      <= 6'd0;
            last_step <= 1'b0;
        end else if (busy_q && !finish) begin
            last_step <= (step == LAST_STEP - 6'd1);
            if (step == LAST_STEP) begin
                step      <= 6'd0;
                operation <= operation + 5'd1;
            end else begin
                step <= step + 6'd1;
            end
        end
    end

    wire       reramp_op = (operation >= 5'd12);
    wire [3:0] local_op  = reramp_op ? (operation[3:0] - 4'd12) : operation[3:0];
    wire [1:0] term      = local_op[3:2];
    wire [1:0] product   = local_op[1:0];

    // ------------------------------------------------------------------------
    // Operands
    // ------------------------------------------------------------------------

    // Start time and line step of the recursion (2^-28 s)
    wire signed [33:0] start_time = reramp_op ? {{2{t_out_start_q[31]}}, t_out_start_q}
                                              : {{2{t_start_q[31]}}, t_start_q};
    wire signed [33:0] line_step  = reramp_op ? {dt_q, 2'b00}
                                              : {{2{dt_q[31]}}, dt_q};

    wire signed [34:0] twice_start = {start_time, 1'b0};
    wire signed [34:0] time_sum    = twice_start + {line_step[33], line_step};
    wire signed [34:0] twice_step  = {line_step, 1'b0};

    wire signed [40:0] seed_d_coefficient = {k1_q[31], k1_q, 8'd0} +
                                            {{9{k2_q[31]}}, k2_q};

    reg [M_W-1:0] load_multiplier;
    reg [A_W-1:0] load_multiplicand;

    always @(*) begin
        case (product)
            2'd0: load_multiplier = (term == 2'd0) ? {{7{start_time[33]}}, start_time}
                                                   : {{7{line_step[33]}}, line_step};
            2'd1: load_multiplier = {{9{k0_q[31]}}, k0_q};
            2'd2: load_multiplier = seed_d_coefficient;
            default: load_multiplier = {{9{k2_q[31]}}, k2_q};
        endcase

        case (term)
            2'd0:    load_multiplicand = {{35{start_time[33]}}, start_time};
            2'd1:    load_multiplicand = {{34{time_sum[34]}}, time_sum};
            default: load_multiplicand = {{34{twice_step[34]}}, twice_step};
        endcase
    end

    // ------------------------------------------------------------------------
    // Shift-add multiplier
    // ------------------------------------------------------------------------

    reg [A_W-1:0] multiplicand;
    reg [A_W-1:0] product_high;
    reg [M_W-1:0] product_low;

    // Radix 2, signed. The sign bit of the multiplier weighs -2^40, so the
    // last step subtracts the multiplicand instead of adding it.
    wire           add_bit  = product_low[0];
    wire           subtract = add_bit & last_step;
    wire [A_W:0]   addend   = add_bit ? ({multiplicand[A_W-1], multiplicand} ^ {(A_W+1){subtract}})
                                      : {(A_W+1){1'b0}};
    wire [A_W:0]   partial  = {product_high[A_W-1], product_high} + addend + {{A_W{1'b0}}, subtract};

    // Only the product modulo 2^89 is used
    wire [88:0] product_bits = {product_high[88-M_W:0], product_low};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            multiplicand <= {A_W{1'b0}};
            product_high <= {A_W{1'b0}};
            product_low  <= {M_W{1'b0}};
        end else if (busy_q && !commit) begin
            if (step == 6'd0) begin
                product_high <= {A_W{1'b0}};
                product_low  <= load_multiplier;
                if (product == 2'd0) begin
                    multiplicand <= load_multiplicand;
                end else if (product == 2'd1) begin
                    multiplicand <= product_bits[A_W-1:0];
                end
            end else begin
                product_high <= partial[A_W:1];
                product_low  <= {partial[0], product_low[M_W-1:1]};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Seed terms
    // ------------------------------------------------------------------------

    // Stored at step 0 of the next operation
    wire [4:0] previous_op  = operation - 5'd1;
    wire       reramp_prev  = (previous_op >= 5'd12);
    wire [3:0] local_prev   = reramp_prev ? (previous_op[3:0] - 4'd12) : previous_op[3:0];
    wire [1:0] term_prev    = local_prev[3:2];
    wire [1:0] product_prev = local_prev[1:0];

    wire store = busy_q && !commit && (step == 6'd0) &&
                 (operation != 5'd0) && (product_prev != 2'd0);

    // Slot 9*r + 3*k + x, x = P, D, E
    wire [4:0] store_slot = (reramp_prev ? 5'd9 : 5'd0) +
                            {3'd0, term_prev} * 5'd3 +
                            {3'd0, product_prev} - 5'd1;

    // S(c, tau) = mod(c*tau >> 29, 60). cP = K0*2^16 and cE = 2*K2 were
    // multiplied as K0 and K2, so their slices start 16 and 1 bits lower.
    reg [S_W-1:0] seed_result;

    always @(*) begin
        case (product_prev)
            2'd1:    seed_result = product_bits[72:13];
            2'd2:    seed_result = product_bits[88:29];
            default: seed_result = product_bits[87:28];
        endcase
    end

    // ------------------------------------------------------------------------
    // Armed initial values
    // ------------------------------------------------------------------------

    reg [18*S_W-1:0] initial_value;

    genvar slot;
    generate
        for (slot = 0; slot < 18; slot = slot + 1) begin : g_initial
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    initial_value[S_W*slot +: S_W] <= {S_W{1'b0}};
                end else if (store && (store_slot == slot)) begin
                    initial_value[S_W*slot +: S_W] <= seed_result;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Recursions
    // ------------------------------------------------------------------------

    // Deramp (slots 0 to 8) and reramp (slots 9 to 17), three coefficients each.
    // Activation loads the deramp state without an add and presents line 0,
    // and the state takes its first step in the next cycle. This keeps the
    // activate select out of the adders; line_start always comes later.
    reg activate_step;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            activate_step <= 1'b0;
        end else begin
            activate_step <= activate;
        end
    end

    genvar x;
    generate
        for (x = 0; x < 3; x = x + 1) begin : g_recursion
            wire [S_W-1:0] dr_init_value  = initial_value[S_W*(x)     +: S_W];
            wire [S_W-1:0] dr_init_first  = initial_value[S_W*(3 + x) +: S_W];
            wire [S_W-1:0] dr_init_second = initial_value[S_W*(6 + x) +: S_W];
            wire [S_W-1:0] rr_init_value  = initial_value[S_W*(9 + x)  +: S_W];
            wire [S_W-1:0] rr_init_first  = initial_value[S_W*(12 + x) +: S_W];
            wire [S_W-1:0] rr_init_second = initial_value[S_W*(15 + x) +: S_W];

            reg [S_W-1:0] dr_value;
            reg [S_W-1:0] dr_first;
            reg [S_W-1:0] dr_second;
            reg [39:0]    dr_seed;
            reg [S_W-1:0] rr_value;
            reg [S_W-1:0] rr_first;
            reg [S_W-1:0] rr_second;
            reg [39:0]    rr_seed;

            // Deramp: activation presents line 0, each later line presents and steps
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    dr_value  <= {S_W{1'b0}};
                    dr_first  <= {S_W{1'b0}};
                    dr_second <= {S_W{1'b0}};
                    dr_seed   <= 40'd0;
                end else if (activate) begin
                    dr_seed   <= dr_init_value[S_W-1:S_W-40];
                    dr_value  <= dr_init_value;
                    dr_first  <= dr_init_first;
                    dr_second <= dr_init_second;
                end else if (activate_step || line_start) begin
                    if (line_start) begin
                        dr_seed <= dr_value[S_W-1:S_W-40];
                    end
                    dr_value <= dr_value + dr_first;
                    dr_first <= dr_first + dr_second;
                end
            end

            // Reramp: activation only loads, each output line presents and steps
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    rr_value  <= {S_W{1'b0}};
                    rr_first  <= {S_W{1'b0}};
                    rr_second <= {S_W{1'b0}};
                    rr_seed   <= 40'd0;
                end else if (activate) begin
                    rr_value  <= rr_init_value;
                    rr_first  <= rr_init_first;
                    rr_second <= rr_init_second;
                end else if (out_line_start) begin
                    rr_seed  <= rr_value[S_W-1:S_W-40];
                    rr_value <= rr_value + rr_first;
                    rr_first <= rr_first + rr_second;
                end
            end
        end
    endgenerate

    assign dr_p0 = g_recursion[0].dr_seed;
    assign dr_d0 = g_recursion[1].dr_seed;
    assign dr_e  = g_recursion[2].dr_seed;
    assign rr_p0 = g_recursion[0].rr_seed;
    assign rr_d0 = g_recursion[1].rr_seed;
    assign rr_e  = g_recursion[2].rr_seed;

endmodule

`default_nettype wire
