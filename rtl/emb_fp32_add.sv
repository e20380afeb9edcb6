// ----------------------------------------------------------------------------
// emb_fp32_add.sv   pipelined FP32 adder with flush to zero
// ----------------------------------------------------------------------------

module emb_fp32_add (
    input  logic        clk,
    input  logic [31:0] operand_a,
    input  logic [31:0] operand_b,
    output logic [31:0] sum
);

    // ------------------------------------------------------------------------
    // Operand stage: classify, compare exponents
    // ------------------------------------------------------------------------

    // The operands arrive late from the macro read and the forward mux, so
    // only the exponents are compared in this cycle.

    logic        zero_a;
    logic        zero_b;
    logic        inf_a;
    logic        inf_b;
    logic        nan_a;
    logic        nan_b;
    logic [8:0]  exp_diff_ab;
    logic [8:0]  exp_diff_ba;

    // Subnormal inputs count as zeros of their own sign
    assign zero_a      = (operand_a[30:23] == 8'd0);
    assign zero_b      = (operand_b[30:23] == 8'd0);
    assign inf_a       = (operand_a[30:23] == 8'hff) && (operand_a[22:0] == 23'd0);
    assign inf_b       = (operand_b[30:23] == 8'hff) && (operand_b[22:0] == 23'd0);
    assign nan_a       = (operand_a[30:23] == 8'hff) && (operand_a[22:0] != 23'd0);
    assign nan_b       = (operand_b[30:23] == 8'hff) && (operand_b[22:0] != 23'd0);

    // Exponent differences both ways
    assign exp_diff_ab = {1'b0, operand_a[30:23]} - {1'b0, operand_b[30:23]};
    assign exp_diff_ba = {1'b0, operand_b[30:23]} - {1'b0, operand_a[30:23]};

    logic        s0_sign_a;
    logic        s0_sign_b;
    logic [7:0]  s0_exp_a;
    logic [7:0]  s0_exp_b;
    logic [23:0] s0_mant_a;
    logic [23:0] s0_mant_b;
    logic        s0_exp_b_greater;
    logic        s0_exp_equal;
    logic [4:0]  s0_shift_ab;
    logic [4:0]  s0_shift_ba;
    logic        s0_nan;
    logic        s0_inf;
    logic        s0_inf_sign;

    // A shift of 27 already moves every bit into the sticky bit
    always_ff @(posedge clk) begin
        s0_sign_a        <= operand_a[31];
        s0_sign_b        <= operand_b[31];
        s0_exp_a         <= operand_a[30:23];
        s0_exp_b         <= operand_b[30:23];
        s0_mant_a        <= zero_a ? 24'd0 : {1'b1, operand_a[22:0]};
        s0_mant_b        <= zero_b ? 24'd0 : {1'b1, operand_b[22:0]};
        s0_exp_b_greater <= exp_diff_ab[8];
        s0_exp_equal     <= (operand_a[30:23] == operand_b[30:23]);
        s0_shift_ab      <= (exp_diff_ab > 9'd26) ? 5'd27 : exp_diff_ab[4:0];
        s0_shift_ba      <= (exp_diff_ba > 9'd26) ? 5'd27 : exp_diff_ba[4:0];
        s0_nan           <= nan_a || nan_b || (inf_a && inf_b && (operand_a[31] != operand_b[31]));
        s0_inf           <= inf_a || inf_b;
        s0_inf_sign      <= inf_a ? operand_a[31] : operand_b[31];
    end

    // ------------------------------------------------------------------------
    // Stage 1: order by magnitude, align the smaller operand
    // ------------------------------------------------------------------------

    logic        mant_b_greater;
    logic        swap;
    logic        subtract;
    logic [23:0] mant_shifted;
    logic [4:0]  shift;
    logic [53:0] shift_window;
    logic [23:0] sticky_bits;
    logic        sticky;
    logic [26:0] mant_aligned;
    logic        sum_zero;

    // Equal exponents need no shift, so the mantissa compare runs beside
    // the shifter and orders only the unshifted operands.
    assign mant_b_greater = (s0_mant_b > s0_mant_a);
    assign swap           = s0_exp_b_greater || (s0_exp_equal && mant_b_greater);
    assign subtract       = s0_sign_a ^ s0_sign_b;

    // The sum is zero only for equal magnitudes that cancel or for two
    // zeros, so it is known here, a stage ahead of the adder.
    assign sum_zero = s0_exp_equal && (s0_mant_a == s0_mant_b) && (subtract || (s0_mant_a == 24'd0));

    // Alignment shifter
    assign mant_shifted = s0_exp_b_greater ? s0_mant_a : s0_mant_b;
    assign shift        = s0_exp_b_greater ? s0_shift_ba : s0_shift_ab;
    assign shift_window = {mant_shifted, 3'b000, 27'd0} >> shift;

    // Bit p of the mantissa leaves the guard bits once the shift reaches
    // p + 4, so the sticky bit is formed beside the shifter, not after it.
    always_comb begin
        for (int p = 0; p < 24; p++) begin
            sticky_bits[p] = mant_shifted[p] && (shift >= 5'(p + 4));
        end
    end

    assign sticky = |sticky_bits;

    // Aligned or ordered smaller mantissa
    always_comb begin
        if (!s0_exp_equal) begin
            mant_aligned = {shift_window[53:28], shift_window[27] | sticky};
        end else if (mant_b_greater) begin
            mant_aligned = {s0_mant_a, 3'b000};
        end else begin
            mant_aligned = {s0_mant_b, 3'b000};
        end
    end

    logic        s1_sign;
    logic [7:0]  s1_exp;
    logic [23:0] s1_mant_big;
    logic [27:0] s1_addend_small;
    logic        s1_subtract;
    logic        s1_zero;
    logic        s1_nan;
    logic        s1_inf;
    logic        s1_inf_sign;

    // The smaller addend is inverted here for a subtraction, and the
    // carry-in that completes its negation is added in stage 2.
    always_ff @(posedge clk) begin
        s1_sign         <= swap ? s0_sign_b : s0_sign_a;
        s1_exp          <= s0_exp_b_greater ? s0_exp_b : s0_exp_a;
        s1_mant_big     <= swap ? s0_mant_b : s0_mant_a;
        s1_addend_small <= {1'b0, mant_aligned} ^ {28{subtract}};
        s1_subtract     <= subtract;
        s1_zero         <= sum_zero;
        s1_nan          <= s0_nan;
        s1_inf          <= s0_inf;
        s1_inf_sign     <= s0_inf_sign;
    end

    // ------------------------------------------------------------------------
    // Stage 2: add or subtract, count leading zeros
    // ------------------------------------------------------------------------

    logic [27:0] addend_big;
    logic [14:0] low_sum;
    logic [13:0] high_sum;
    logic [13:0] high_sum_carry;
    logic [27:0] total;
    logic [2:0]  field_ones;
    logic [2:0]  field_round;
    logic [31:0] lzc_input;
    logic [7:0]  group_zero;
    logic [1:0]  group_count  [0:7];
    logic [3:0]  pair_zero;
    logic [2:0]  pair_count   [0:3];
    logic [1:0]  quad_zero;
    logic [3:0]  quad_count   [0:1];
    logic [4:0]  leading_zeros;

    // Carry-select add, split at bit 14
    assign addend_big     = {1'b0, s1_mant_big, 3'b000};
    assign low_sum        = {1'b0, addend_big[13:0]} + {1'b0, s1_addend_small[13:0]} + {14'd0, s1_subtract};
    assign high_sum       = addend_big[27:14] + s1_addend_small[27:14];
    assign high_sum_carry = addend_big[27:14] + s1_addend_small[27:14] + 14'd1;
    assign total          = {low_sum[14] ? high_sum_carry : high_sum, low_sum[13:0]};

    // Rounding flags of the three fraction fields that stage 3 can pick,
    // formed here beside the leading-zero count. Field k holds the
    // fraction after a normalizing shift of k.
    always_comb begin
        for (int k = 0; k < 3; k++) begin
            field_ones[k]  = &total[26 - k -: 23];
            field_round[k] = total[3 - k] && (total[4 - k] || ((total[2:0] & (3'b111 >> k)) != 3'd0));
        end
    end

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

    logic [27:0] s2_total;
    logic [2:0]  s2_field_ones;
    logic [2:0]  s2_field_round;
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
        s2_field_ones    <= field_ones;
        s2_field_round   <= field_round;
        s2_leading_zeros <= leading_zeros;
        s2_zero          <= s1_zero;
        s2_exp           <= s1_exp;
        s2_sign          <= s1_zero ? (s1_sign && !s1_subtract) : s1_sign;
        s2_nan           <= s1_nan;
        s2_inf           <= s1_inf;
        s2_inf_sign      <= s1_inf_sign;
    end

    // ------------------------------------------------------------------------
    // Stage 3: normalize, round to nearest even, pack
    // ------------------------------------------------------------------------

    logic [27:0] normalized;
    logic        near;
    logic [22:0] fraction_near;
    logic        round_field;
    logic        ones_field;
    logic        round_up;
    logic        round_carry;
    logic [22:0] fraction_rounded;
    logic [22:0] fraction;
    logic [7:0]  exp_normalized;
    logic [7:0]  exp_incremented;
    logic [7:0]  exp_final;
    logic        underflow;
    logic        overflow_carry;
    logic        overflow_plain;
    logic        overflow;
    logic [31:0] result;

    assign normalized = s2_total << s2_leading_zeros;

    // Only a shift of two or less can leave guard or sticky bits. A longer
    // one follows a cancellation of exponents at most one apart, whose two
    // lowest sum bits are zero, so that sum is exact. Rounding therefore
    // works on three fixed fields beside the shifter.
    assign near = (s2_leading_zeros < 5'd3);

    always_comb begin
        case (s2_leading_zeros)
            5'd0: begin
                fraction_near = s2_total[26:4];
                round_field   = s2_field_round[0];
                ones_field    = s2_field_ones[0];
            end
            5'd1: begin
                fraction_near = s2_total[25:3];
                round_field   = s2_field_round[1];
                ones_field    = s2_field_ones[1];
            end
            default: begin
                fraction_near = s2_total[24:2];
                round_field   = s2_field_round[2];
                ones_field    = s2_field_ones[2];
            end
        endcase
    end

    assign round_up    = near && round_field;
    assign round_carry = round_up && ones_field;

    // A carry out of the rounding leaves a fraction of zero, so the
    // 23-bit increment may drop it and the exponent takes it instead.
    assign fraction_rounded = fraction_near + {22'd0, round_up};
    assign fraction         = near ? fraction_rounded : normalized[26:4];

    // Exponent both ways, picked by the rounding carry
    assign exp_normalized  = s2_exp + 8'd1 - {3'd0, s2_leading_zeros};
    assign exp_incremented = s2_exp + 8'd2 - {3'd0, s2_leading_zeros};
    assign exp_final       = round_carry ? exp_incremented : exp_normalized;

    // The range checks compare the shift with the exponent and do not wait
    // for the subtraction. Tiny sums are exact, so flushing them before
    // rounding loses nothing.
    assign underflow = ({3'd0, s2_leading_zeros} > s2_exp);

    // Overflow by shift, without and with a rounding carry
    always_comb begin
        case (s2_leading_zeros)
            5'd0: begin
                overflow_plain = (s2_exp >= 8'd254);
                overflow_carry = (s2_exp >= 8'd253);
            end
            5'd1: begin
                overflow_plain = (s2_exp == 8'd255);
                overflow_carry = (s2_exp >= 8'd254);
            end
            5'd2: begin
                overflow_plain = 1'b0;
                overflow_carry = (s2_exp == 8'd255);
            end
            default: begin
                overflow_plain = 1'b0;
                overflow_carry = 1'b0;
            end
        endcase
    end

    assign overflow = !underflow && (round_carry ? overflow_carry : overflow_plain);

    // Special results first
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
            result = {s2_sign, exp_final, fraction};
        end
    end

    always_ff @(posedge clk) begin
        sum <= result;
    end

endmodule
