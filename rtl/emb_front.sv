// ----------------------------------------------------------------------------
// emb_front.sv   ID ingress, sort, merge and dedup map
// ----------------------------------------------------------------------------

module emb_front #(
    parameter int SORT_LANES = 8
) (
    input  logic             clk,
    input  logic             rst,

    input  logic             west_id_valid,
    output logic             west_id_ready,
    input  logic [63:0]      west_id_data,
    input  logic             west_id_last,

    input  logic             id_accept_en,
    input  logic             id_last_slot,
    input  logic [15:0]      desc_valid,
    input  logic [16*27-1:0] desc_rows,
    input  logic             map_free,

    output logic             batch_open,
    output logic             batch_open_pass,
    output logic             id_dropped,
    output logic             id_framing_error,
    output logic             map_done,
    output logic [9:0]       map_count,
    output logic [16*10-1:0] map_table_start,
    output logic             map_pass,
    output logic             front_busy,

    input  logic             map_rd_en,
    input  logic [8:0]       map_rd_addr,
    output logic [31:0]      map_rd_data
);

    // ------------------------------------------------------------------------
    // Ingress
    // ------------------------------------------------------------------------

    logic        sort_valid;
    logic        sort_keep;
    logic [34:0] sort_key;
    logic        sort_end;
    logic        sort_pass;
    logic        sort_ready;
    logic        ingress_busy;

    emb_id_ingress u_ingress (
        .clk              (clk),
        .rst              (rst),
        .west_id_valid    (west_id_valid),
        .west_id_ready    (west_id_ready),
        .west_id_data     (west_id_data),
        .west_id_last     (west_id_last),
        .id_accept_en     (id_accept_en),
        .id_last_slot     (id_last_slot),
        .desc_valid       (desc_valid),
        .desc_rows        (desc_rows),
        .batch_open       (batch_open),
        .batch_open_pass  (batch_open_pass),
        .id_dropped       (id_dropped),
        .id_framing_error (id_framing_error),
        .sort_valid       (sort_valid),
        .sort_keep        (sort_keep),
        .sort_key         (sort_key),
        .sort_end         (sort_end),
        .sort_pass        (sort_pass),
        .sort_ready       (sort_ready),
        .busy             (ingress_busy)
    );

    // ------------------------------------------------------------------------
    // Sorter
    // ------------------------------------------------------------------------

    logic        load_open;
    logic        load_begin;
    logic [1:0]  load_wr_en;
    logic [7:0]  load_wr_row;
    logic [34:0] load_wr_even;
    logic [34:0] load_wr_odd;
    logic        load_end;
    logic [9:0]  load_count;
    logic        load_pass;
    logic        sorter_busy;

    emb_bitonic_sorter #(
        .SORT_LANES (SORT_LANES)
    ) u_sorter (
        .clk          (clk),
        .rst          (rst),
        .in_valid     (sort_valid),
        .in_keep      (sort_keep),
        .in_key       (sort_key),
        .in_end       (sort_end),
        .in_pass      (sort_pass),
        .in_ready     (sort_ready),
        .load_open    (load_open),
        .load_begin   (load_begin),
        .load_wr_en   (load_wr_en),
        .load_wr_row  (load_wr_row),
        .load_wr_even (load_wr_even),
        .load_wr_odd  (load_wr_odd),
        .load_end     (load_end),
        .load_count   (load_count),
        .load_pass    (load_pass),
        .busy         (sorter_busy)
    );

    // ------------------------------------------------------------------------
    // Merger
    // ------------------------------------------------------------------------

    logic        stream_valid;
    logic [34:0] stream_key;
    logic        stream_end;
    logic        stream_pass;
    logic        merger_busy;

    emb_run_merger #(
        .SORT_LANES (SORT_LANES)
    ) u_merger (
        .clk          (clk),
        .rst          (rst),
        .load_open    (load_open),
        .load_begin   (load_begin),
        .load_wr_en   (load_wr_en),
        .load_wr_row  (load_wr_row),
        .load_wr_even (load_wr_even),
        .load_wr_odd  (load_wr_odd),
        .load_end     (load_end),
        .load_count   (load_count),
        .load_pass    (load_pass),
        .map_free     (map_free),
        .map_done     (map_done),
        .stream_valid (stream_valid),
        .stream_key   (stream_key),
        .stream_end   (stream_end),
        .stream_pass  (stream_pass),
        .busy         (merger_busy)
    );

    // ------------------------------------------------------------------------
    // Dedup and map
    // ------------------------------------------------------------------------

    logic        map_wr_en;
    logic [8:0]  map_wr_addr;
    logic [31:0] map_wr_data;
    logic        dedup_busy;

    emb_dedup u_dedup (
        .clk             (clk),
        .rst             (rst),
        .stream_valid    (stream_valid),
        .stream_key      (stream_key),
        .stream_end      (stream_end),
        .stream_pass     (stream_pass),
        .map_wr_en       (map_wr_en),
        .map_wr_addr     (map_wr_addr),
        .map_wr_data     (map_wr_data),
        .map_done        (map_done),
        .map_count       (map_count),
        .map_table_start (map_table_start),
        .map_pass        (map_pass),
        .busy            (dedup_busy)
    );

    emb_dedup_map u_map (
        .clk         (clk),
        .wr_en       (map_wr_en),
        .wr_addr     (map_wr_addr),
        .wr_data     (map_wr_data),
        .map_rd_en   (map_rd_en),
        .map_rd_addr (map_rd_addr),
        .map_rd_data (map_rd_data)
    );

    // ------------------------------------------------------------------------
    // Activity
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            front_busy <= 1'b0;
        end else begin
            front_busy <= ingress_busy | sorter_busy | merger_busy | dedup_busy;
        end
    end

endmodule
