// ----------------------------------------------------------------------------
// emb_sorter_masked.sv   sorter with write data optionally masked
// ----------------------------------------------------------------------------

module emb_sorter_masked
    import emb_pkg::*;
#(
    parameter bit MASK_DATA = 1'b1
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        in_valid,
    input  logic        in_keep,
    input  logic [34:0] in_key,
    input  logic        in_end,
    input  logic        in_pass,
    output logic        in_ready,

    input  logic        load_open,
    output logic        load_begin,
    output logic [1:0]  load_wr_en,
    output logic [7:0]  load_wr_row,
    output logic [34:0] load_wr_even,
    output logic [34:0] load_wr_odd,
    output logic        load_end,
    output logic [9:0]  load_count,
    output logic        load_pass,

    output logic        busy
);

    logic [34:0] sorted_even;
    logic [34:0] sorted_odd;

    emb_bitonic_sorter #(
        .SORT_LANES (DEFAULT_SORT_LANES)
    ) u_sorter (
        .clk          (clk),
        .rst          (rst),
        .in_valid     (in_valid),
        .in_keep      (in_keep),
        .in_key       (in_key),
        .in_end       (in_end),
        .in_pass      (in_pass),
        .in_ready     (in_ready),
        .load_open    (load_open),
        .load_begin   (load_begin),
        .load_wr_en   (load_wr_en),
        .load_wr_row  (load_wr_row),
        .load_wr_even (sorted_even),
        .load_wr_odd  (sorted_odd),
        .load_end     (load_end),
        .load_count   (load_count),
        .load_pass    (load_pass),
        .busy         (busy)
    );

    // The merger reads each word only with its write enable
    if (MASK_DATA) begin : g_mask
        assign load_wr_even = load_wr_en[0] ? sorted_even : '0;
        assign load_wr_odd  = load_wr_en[1] ? sorted_odd : '0;
    end else begin : g_pass
        assign load_wr_even = sorted_even;
        assign load_wr_odd  = sorted_odd;
    end

endmodule
