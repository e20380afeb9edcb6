// ----------------------------------------------------------------------------
// emb_psum_slice.sv   one lane pair of the partial-sum buffer
// ----------------------------------------------------------------------------

module emb_psum_slice (
    input  logic        clk,

    // read stage
    input  logic        read_en,
    input  logic [6:0]  read_addr,
    input  logic [1:0]  select_a,
    input  logic [1:0]  select_b,

    // operand stage
    input  logic [31:0] staging_pair,

    // write stage
    input  logic        write_en,
    input  logic [6:0]  write_addr,
    input  logic        write_gradient,
    input  logic [31:0] gradient_pair,

    // drain rounding stage
    input  logic        pool_capture,

    output logic [63:0] sum_pair,
    output logic [31:0] pool_pair
);

    // ------------------------------------------------------------------------
    // Operand select codes
    // ------------------------------------------------------------------------

    localparam logic [1:0] A_READ    = 2'd0;
    localparam logic [1:0] A_WRITE   = 2'd1;
    localparam logic [1:0] A_WRITTEN = 2'd2;
    localparam logic [1:0] A_ZERO    = 2'd3;

    localparam logic [1:0] B_STAGING = 2'd0;
    localparam logic [1:0] B_WRITE   = 2'd1;

    // ------------------------------------------------------------------------
    // Partial-sum macro
    // ------------------------------------------------------------------------

    logic [63:0] read_data;
    logic [63:0] write_data;
    logic [63:0] gradient_wide;
    logic [63:0] sum_written;

    assign gradient_wide = {gradient_pair[31:16], 16'd0, gradient_pair[15:0], 16'd0};
    assign write_data    = write_gradient ? gradient_wide : sum_pair;

    emb_regfile_128x64 u_regfile (
        .clk        (clk),
        .read_en    (read_en),
        .read_addr  (read_addr),
        .read_data  (read_data),
        .write_en   (write_en),
        .write_addr (write_addr),
        .write_data (write_data)
    );

    // ------------------------------------------------------------------------
    // Operand stage
    // ------------------------------------------------------------------------

    logic [1:0]  select_a_q;
    logic [1:0]  select_b_q;
    logic [63:0] operand_a;
    logic [63:0] operand_b;
    logic [63:0] staging_wide;

    // Every slice keeps its own select registers, which synthesis would
    // otherwise merge into one pair driving all eight slices' muxes.
    (* keep *)
    always_ff @(posedge clk) begin
        select_a_q <= select_a;
        select_b_q <= select_b;
    end

    assign staging_wide = {staging_pair[31:16], 16'd0, staging_pair[15:0], 16'd0};

    // The operands stay unregistered here, since the adders take their
    // first register stage in this cycle. Sums from the write stage and the
    // stage after it stand in for a read that the macro cannot serve yet.
    always_comb begin
        case (select_a_q)
            A_READ:    operand_a = read_data;
            A_WRITE:   operand_a = sum_pair;
            A_WRITTEN: operand_a = sum_written;
            A_ZERO:    operand_a = 64'd0;
        endcase

        // Minus zero starts a combine sum, since -0 + x is x for every x
        case (select_b_q)
            B_STAGING: operand_b = staging_wide;
            B_WRITE:   operand_b = sum_pair;
            default:   operand_b = {32'h8000_0000, 32'h8000_0000};
        endcase
    end

    // ------------------------------------------------------------------------
    // Adders, one per lane
    // ------------------------------------------------------------------------

    emb_fp32_add u_add_low (
        .clk       (clk),
        .operand_a (operand_a[31:0]),
        .operand_b (operand_b[31:0]),
        .sum       (sum_pair[31:0])
    );

    emb_fp32_add u_add_high (
        .clk       (clk),
        .operand_a (operand_a[63:32]),
        .operand_b (operand_b[63:32]),
        .sum       (sum_pair[63:32])
    );

    always_ff @(posedge clk) begin
        sum_written <= sum_pair;
    end

    // ------------------------------------------------------------------------
    // BF16 rounding for the drain
    // ------------------------------------------------------------------------

    function automatic logic [15:0] round_bf16(input logic [31:0] value);
        logic        is_nan;
        logic        round_up;
        logic [15:0] rounded;
        is_nan   = (value[30:23] == 8'hff) && (value[22:0] != 23'd0);
        round_up = value[15] && ((value[14:0] != 15'd0) || value[16]);
        rounded  = value[31:16] + {15'd0, round_up};
        if (is_nan) begin
            return 16'h7fc0;
        end else if (value[30:23] == 8'd0) begin
            return {value[31], 15'd0};
        end else begin
            return rounded;
        end
    endfunction

    logic [31:0] pool_rounded;

    // Both halves are rounded in the operand stage and held a cycle, so
    // pool_capture still takes the entry read two cycles before it.
    always_ff @(posedge clk) begin
        pool_rounded <= {round_bf16(operand_a[63:32]), round_bf16(operand_a[31:0])};
        if (pool_capture) begin
            pool_pair <= pool_rounded;
        end
    end

endmodule
