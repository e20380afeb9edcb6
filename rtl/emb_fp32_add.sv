// ----------------------------------------------------------------------------
// emb_fp32_add.sv   three-stage FP32 adder with flush to zero
// ----------------------------------------------------------------------------

module emb_fp32_add (
    input  logic        clk,
    input  logic [31:0] operand_a,
    input  logic [31:0] operand_b,
    output logic [31:0] sum
);

    // ------------------------------------------------------------------------
    // Stage 1: classify, order by magnitude, align
    // ------------------------------------------------------------------------

    logic        zero_a;
    logic        zero_b;
    logic        inf_a;
    logic        inf_b;
    logic        nan_a;
    logic        nan_b;
    logic [30:0] magnitude_a;
    logic [30:0] magnitude_b;
    logic        swap;
    logic [8:0]  exp_diff_ab;
    logic [8:0]  exp_diff_ba;
    logic [8:0]  exp_diff;
    logic [4:0]  shift;
    logic [30:0] magnitude_big;
    logic [30:0] magnitude_small;
    logic [23:0] mant_small;
    logic [53:0] shift_window;
    logic        sticky;

    // Subnormal inputs count as zeros of their own sign
    assign zero_a      = (operand_a[30:23] == 8'd0);
    assign zero_b      = (operand_b[30:23] == 8'd0);
    assign inf_a       = (operand_a[30:23] == 8'hff) && (operand_a[22:0] == 23'd0);
    assign inf_b       = (operand_b[30:23] == 8'hff) && (operand_b[22:0] == 23'd0);
    assign nan_a       = (operand_a[30:23] == 8'hff) && (operand_a[22:0] != 23'd0);
    assign nan_b       = (operand_b[30:23] == 8'hff) && (operand_b[22:0] != 23'd0);
    assign magnitude_a = zero_a ? 31'd0 : operand_a[30:0];
    assign magnitude_b = zero_b ? 31'd0 : operand_b[30:0];

    // Compare and exponent differences in parallel
    assign swap        = (magnitude_b > magnitude_a);
    assign exp_diff_ab = {1'b0, magnitude_a[30:23]} - {1'b0, magnitude_b[30:23]};
    assign exp_diff_ba = {1'b0, magnitude_b[30:23]} - {1'b0, magnitude_a[30:23]};
    assign exp_diff    = swap ? exp_diff_ba : exp_diff_ab;

    assign magnitude_big   = swap ? magnitude_b : magnitude_a;
    assign magnitude_small = swap ? magnitude_a : magnitude_b;
    assign mant_small      = {magnitude_small[30:23] != 8'd0, magnitude_small[22:0]};

    // A shift of 27 already moves every bit into the sticky window
    assign shift        = (exp_diff > 9'd26) ? 5'd27 : exp_diff[4:0];
    assign shift_window = {mant_small, 3'b000, 27'd0} >> shift;
    assign sticky       = |shift_window[26:0];

    logic        s1_sign;
    logic [7:0]  s1_exp;
    logic [23:0] s1_mant_big;
    logic [26:0] s1_mant_small;
    logic        s1_subtract;
    logic        s1_nan;
    logic        s1_inf;
    logic        s1_inf_sign;

    always_ff @(posedge clk) begin
        s1_sign       <= swap ? operand_b[31] : operand_a[31];
        s1_exp        <= magnitude_big[30:23];
        s1_mant_big   <= {magnitude_big[30:23] != 8'd0, magnitude_big[22:0]};
        s1_mant_small <= {shift_window[53:28], shift_window[27] | sticky};
        s1_subtract   <= operand_a[31] ^ operand_b[31];
        s1_nan        <= nan_a || nan_b || (inf_a && inf_b && (operand_a[31] != operand_b[31]));
        s1_inf        <= inf_a || inf_b;
        s1_inf_sign   <= inf_a ? operand_a[31] : operand_b[31];
    end

    // ------------------------------------------------------------------------
    // Stage 2: add or subtract, count leading zeros
    // ------------------------------------------------------------------------

    logic [27:0] addend_big;
    logic [27:0] addend_small;
    logic [27:0] total;
    logic [31:0] lzc_input;
    logic [7:0]  group_zero;
    logic [1:0]  group_count  [0:7];
    logic [3:0]  pair_zero;
    logic [2:0]  pair_count   [0:3];
    logic [1:0]  quad_zero;
    logic [3:0]  quad_count   [0:1];
    logic [4:0]  leading_zeros;
    logic        total_zero;

    assign addend_big   = {1'b0, s1_mant_big, 3'b000};
    assign addend_small = {1'b0, s1_mant_small} ^ {28{s1_subtract}};
    assign total        = addend_big + addend_small + {27'd0, s1_subtract};

    // Leading-zero count as a tree of 4-bit groups
    assign lzc_input = {total, 4'b1111};

    always_comb begin
        for (int g = 0; g < 8; g++) begin
            group_zero[g] = (lzc_input[31 - 4 * g -: 4] == 4'd0);
            casez (lzc_input[31 - 4 * g -: 4])
                4'b1???: group_count[g] = 2'd0;
                4'b01??: group_count[g] = 2'd1;
                4'b001?: group_count[g] = 2'd2;
                default: group_count[g] = 2'd3;
            endcase
        end

        for (int p = 0; p < 4; p++) begin
            pair_zero[p]  = group_zero[2 * p] && group_zero[2 * p + 1];
            pair_count[p] = group_zero[2 * p] ? {1'b1, group_count[2 * p + 1]} : {1'b0, group_count[2 * p]};
        end

        for (int q = 0; q < 2; q++) begin
            quad_zero[q]  = pair_zero[2 * q] && pair_zero[2 * q + 1];
            quad_count[q] = pair_zero[2 * q] ? {1'b1, pair_count[2 * q + 1]} : {1'b0, pair_count[2 * q]};
        end

        leading_zeros = quad_zero[0] ? {1'b1, quad_count[1]} : {1'b0, quad_count[0]};
    end

    assign total_zero = (total == 28'd0);

    logic [27:0] s2_total;
    logic [4:0]  s2_leading_zeros;
    logic        s2_zero;
    logic [7:0]  s2_exp;
    logic        s2_sign;
    logic        s2_nan;
    logic        s2_inf;
    logic        s2_inf_sign;

    // An exact zero sum is +0.0 unless both operands were zeros of one sign
    always_ff @(posedge clk) begin
        s2_total         <= total;
        s2_leading_zeros <= leading_zeros;
        s2_zero          <= total_zero;
        s2_exp           <= s1_exp;
        s2_sign          <= total_zero ? (s1_sign && !s1_subtract) : s1_sign;
        s2_nan           <= s1_nan;
        s2_inf           <= s1_inf;
        s2_inf_sign      <= s1_inf_sign;
    end

    // ------------------------------------------------------------------------
    // Stage 3: normalize, round to nearest even, pack
    // ------------------------------------------------------------------------

    logic [27:0] normalized;
    logic        guard;
    logic        sticky_low;
    logic        round_up;
    logic [24:0] mant_rounded;
    logic [9:0]  exp_normalized;
    logic [9:0]  exp_final;
    logic        underflow;
    logic        overflow;
    logic [31:0] result;

    assign normalized     = s2_total << s2_leading_zeros;
    assign guard          = normalized[3];
    assign sticky_low     = |normalized[2:0];
    assign round_up       = guard && (sticky_low || normalized[4]);
    assign mant_rounded   = {1'b0, normalized[27:4]} + {24'd0, round_up};
    assign exp_normalized = {2'b00, s2_exp} + 10'd1 - {5'd0, s2_leading_zeros};
    assign exp_final      = exp_normalized + {9'd0, mant_rounded[24]};

    // Tiny sums are exact, so flushing them before rounding loses nothing
    assign underflow = exp_normalized[9] || (exp_normalized == 10'd0);
    assign overflow  = !underflow && (exp_final >= 10'd255);

    always_comb begin
        if (s2_nan) begin
            result = 32'h7fc0_0000;
        end else if (s2_inf) begin
            result = {s2_inf_sign, 8'hff, 23'd0};
        end else if (s2_zero || underflow) begin
            result = {s2_sign, 31'd0};
        end else if (overflow) begin
            result = {s2_sign, 8'hff, 23'd0};
        end else begin
            result = {s2_sign, exp_final[7:0], mant_rounded[22:0]};
        end
    end

    always_ff @(posedge clk) begin
        sum <= result;
    end

endmodule
