// ----------------------------------------------------------------------------
// emb_tb_pkg.sv   testbench arithmetic, hashes and digests
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package emb_tb_pkg;

    localparam logic [31:0] QNAN32       = 32'h7FC0_0000;
    localparam logic [15:0] QNAN16       = 16'h7FC0;
    localparam logic [31:0] DIGEST_SEED  = 32'h811C_9DC5;
    localparam logic [31:0] DIGEST_PRIME = 32'h0100_0193;

    // ------------------------------------------------------------------------
    // FP32 and BF16
    // ------------------------------------------------------------------------

    function automatic logic fp32_is_nan(input logic [31:0] x);
        return x[30:23] == 8'hFF && x[22:0] != 0;
    endfunction

    function automatic logic fp32_is_inf(input logic [31:0] x);
        return x[30:23] == 8'hFF && x[22:0] == 0;
    endfunction

    function automatic logic [31:0] fp32_flush(input logic [31:0] x);
        return x[30:23] == 0 ? {x[31], 31'b0} : x;
    endfunction

    // Operands more than 40 binades apart return the larger one, because the
    // smaller is then below a quarter of the result's unit in the last place.
    // Closer operands are added exactly in a 72-bit field and rounded once.
    function automatic logic [31:0] fp32_add(input logic [31:0] a_in, input logic [31:0] b_in);
        logic [31:0] a;
        logic [31:0] b;
        logic [31:0] larger;
        logic [31:0] smaller;
        logic [71:0] wide_larger;
        logic [71:0] wide_smaller;
        logic [71:0] total;
        logic [71:0] remainder;
        logic [71:0] half;
        logic [24:0] quotient;
        int          difference;
        int          msb;
        int          shift;
        int          exponent;

        // specials
        if (fp32_is_nan(a_in) || fp32_is_nan(b_in)) return QNAN32;
        if (fp32_is_inf(a_in) && fp32_is_inf(b_in)) return a_in[31] == b_in[31] ? a_in : QNAN32;
        if (fp32_is_inf(a_in)) return a_in;
        if (fp32_is_inf(b_in)) return b_in;

        // zeros after flushing
        a = fp32_flush(a_in);
        b = fp32_flush(b_in);
        if (a[30:0] == 0 && b[30:0] == 0) return {a[31] & b[31], 31'b0};
        if (a[30:0] == 0) return b;
        if (b[30:0] == 0) return a;

        // align
        if (a[30:0] >= b[30:0]) begin
            larger   = a;
            smaller = b;
        end else begin
            larger   = b;
            smaller = a;
        end
        difference = int'(larger[30:23]) - int'(smaller[30:23]);
        if (difference > 40) return larger;
        wide_larger   = 72'({1'b1, larger[22:0]}) << difference;
        wide_smaller = 72'({1'b1, smaller[22:0]});

        // exact sum
        if (larger[31] == smaller[31]) total = wide_larger + wide_smaller;
        else                      total = wide_larger - wide_smaller;
        if (total == 0) return 32'h0;

        // round to 24 bits
        msb = 0;
        for (int i = 71; i >= 0; i--) begin
            if (total[i] && msb == 0) msb = i;
        end
        shift = msb - 23;
        if (shift > 0) begin
            quotient  = 25'(total >> shift);
            remainder = total & ((72'd1 << shift) - 72'd1);
            half      = 72'd1 << (shift - 1);
            if (remainder > half || (remainder == half && quotient[0])) quotient = quotient + 25'd1;
            if (quotient[24]) begin
                quotient = quotient >> 1;
                shift    = shift + 1;
            end
        end else begin
            quotient = 25'(total << (-shift));
        end

        // pack
        exponent = shift + int'(smaller[30:23]);
        if (exponent >= 255) return {larger[31], 8'hFF, 23'b0};
        if (exponent <= 0)   return {larger[31], 31'b0};
        return {larger[31], 8'(exponent), quotient[22:0]};
    endfunction

    function automatic logic [15:0] bf16_round(input logic [31:0] x);
        logic [32:0] rounded;
        if (fp32_is_nan(x)) return QNAN16;
        if (fp32_is_inf(x)) return x[31:16];
        rounded = {1'b0, x} + 33'h7FFF + 33'(x[16]);
        if (rounded[30:23] == 0) return {rounded[31], 15'b0};
        return rounded[31:16];
    endfunction

    function automatic logic [31:0] bf16_widen(input logic [15:0] x);
        return {x, 16'b0};
    endfunction

    // ------------------------------------------------------------------------
    // Hashes and digests
    // ------------------------------------------------------------------------

    function automatic logic [31:0] hash32(input logic [31:0] x_in);
        logic [31:0] x;
        x = x_in;
        x = x ^ (x >> 16);
        x = x * 32'h7FEB352D;
        x = x ^ (x >> 15);
        x = x * 32'h846CA68B;
        x = x ^ (x >> 16);
        return x;
    endfunction

    function automatic logic [15:0] bf16_from_hash(input logic [31:0] h);
        logic [7:0] exponent;
        if (h[7:0] < 3) return {h[31], 15'b0};
        if (h[7:0] < 6) return {h[31], 8'b0, h[15:9] | 7'd1};
        exponent = 8'(107 + (int'(h[24:9]) % 40));
        return {h[31], exponent, h[22:16]};
    endfunction

    // default memory contents of one beat of a 128-byte row
    function automatic logic [255:0] memory_beat(input logic [32:0] address, input int beat);
        logic [255:0] data;
        logic [31:0]  key;
        for (int lane = 0; lane < 16; lane++) begin
            key = address[31:0] ^ hash32(32'(address[32]) + 32'h9E3779B9);
            key = key + 32'(beat * 16 + lane) * 32'h85EBCA6B;
            data[16*lane +: 16] = bf16_from_hash(hash32(key));
        end
        return data;
    endfunction

    function automatic logic [31:0] digest_update(input logic [31:0] digest, input logic [31:0] word);
        return (digest ^ word) * DIGEST_PRIME;
    endfunction

endpackage
