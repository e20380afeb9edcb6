// ----------------------------------------------------------------------------
// emb_merger_masked.sv   merger with write data optionally masked
// ----------------------------------------------------------------------------

module emb_merger_masked
    import emb_pkg::*;
#(
    parameter bit MASK_DATA = 1'b0
) (
    input  logic        clk,
    input  logic        rst,

    output logic        load_open,
    input  logic        load_begin,
    input  logic [1:0]  load_wr_en,
    input  logic [7:0]  load_wr_row,
    input  logic [34:0] load_wr_even,
    input  logic [34:0] load_wr_odd,
    input  logic        load_end,
    input  logic [9:0]  load_count,
    input  logic        load_pass,

    input  logic        map_free,
    input  logic        map_done,

    output logic        stream_valid,
    output logic [34:0] stream_key,
    output logic        stream_end,
    output logic        stream_pass,

    output logic        busy
);

    logic [34:0] word_even;
    logic [34:0] word_odd;

    if (MASK_DATA) begin : g_mask
        assign word_even = load_wr_en[0] ? load_wr_even : '0;
        assign word_odd  = load_wr_en[1] ? load_wr_odd : '0;
    end else begin : g_pass
        assign word_even = load_wr_even;
        assign word_odd  = load_wr_odd;
    end

    emb_run_merger #(
        .SORT_LANES (DEFAULT_SORT_LANES)
    ) u_merger (
        .clk          (clk),
        .rst          (rst),
        .load_open    (load_open),
        .load_begin   (load_begin),
        .load_wr_en   (load_wr_en),
        .load_wr_row  (load_wr_row),
        .load_wr_even (word_even),
        .load_wr_odd  (word_odd),
        .load_end     (load_end),
        .load_count   (load_count),
        .load_pass    (load_pass),
        .map_free     (map_free),
        .map_done     (map_done),
        .stream_valid (stream_valid),
        .stream_key   (stream_key),
        .stream_end   (stream_end),
        .stream_pass  (stream_pass),
        .busy         (busy)
    );

endmodule
