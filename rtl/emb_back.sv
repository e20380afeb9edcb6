// ----------------------------------------------------------------------------
// emb_back.sv   back end assembly and its port registers
// ----------------------------------------------------------------------------

module emb_back (
    input  logic         clk,
    input  logic         rst,

    // dedup map read port
    output logic         map_rd_en,
    output logic [8:0]   map_rd_addr,
    input  logic [31:0]  map_rd_data,

    // control
    input  logic         map_go,
    input  logic         map_pass,
    input  logic [9:0]   map_count,
    input  logic [159:0] map_table_start,
    input  logic         psum_owner_fwd,
    input  logic         psum_owner_bwd_grad,
    input  logic         psum_owner_bwd_map,
    input  logic         rreq_hold,
    input  logic [511:0] core_desc_row_base,
    input  logic [511:0] core_desc_grad_base,
    output logic         map_release,
    output logic         fwd_sums_complete,
    output logic         drain_done,
    output logic         grad_done,
    output logic         combine_done,
    output logic         stale_beat,
    output logic         strobe_ignored,
    output logic         grad_framing_error,
    output logic         back_busy,

    // west links
    output logic         west_rreq_valid,
    input  logic         west_rreq_ready,
    output logic [39:7]  west_rreq_addr,
    output logic [4:0]   west_rreq_tag,
    input  logic         west_rrsp_valid,
    input  logic [255:0] west_rrsp_data,
    input  logic [6:0]   west_rrsp_tag,
    output logic         west_sadd_valid,
    input  logic         west_sadd_ready,
    output logic [39:6]  west_sadd_addr,
    output logic [511:0] west_sadd_data,

    // east links
    output logic         east_pool_valid,
    output logic [255:0] east_pool_data,
    output logic         east_pool_last,
    output logic         east_pool_avail,
    input  logic         east_drain_strobe,
    input  logic         east_grad_valid,
    output logic         east_grad_ready,
    input  logic [255:0] east_grad_data,
    input  logic         east_grad_last
);

    // ------------------------------------------------------------------------
    // Input port registers
    // ------------------------------------------------------------------------

    logic         rrsp_valid;
    logic [6:0]   rrsp_tag;
    logic [255:0] rrsp_data;
    logic         strobe;
    logic         grad_valid;
    logic         grad_last;
    logic [255:0] grad_data;

    always_ff @(posedge clk) begin
        if (rst) begin
            rrsp_valid <= 1'b0;
            strobe     <= 1'b0;
            grad_valid <= 1'b0;
        end else begin
            rrsp_valid <= west_rrsp_valid;
            strobe     <= east_drain_strobe;
            grad_valid <= east_grad_valid && east_grad_ready;
        end
    end

    always_ff @(posedge clk) begin
        rrsp_tag  <= west_rrsp_tag;
        rrsp_data <= west_rrsp_data;
        grad_last <= east_grad_last;
        grad_data <= east_grad_data;
    end

    // ------------------------------------------------------------------------
    // Dedup map port, adder array first
    // ------------------------------------------------------------------------

    logic        array_map_req;
    logic [8:0]  array_map_addr;
    logic        trans_map_req;
    logic [8:0]  trans_map_addr;
    logic        trans_map_grant;
    logic [2:1]  array_map_delay;
    logic [2:1]  trans_map_delay;
    logic [31:0] map_entry;

    assign trans_map_grant = !array_map_req;
    assign map_rd_en       = array_map_req || trans_map_req;
    assign map_rd_addr     = array_map_req ? array_map_addr : trans_map_addr;

    always_ff @(posedge clk) begin
        if (rst) begin
            array_map_delay <= '0;
            trans_map_delay <= '0;
        end else begin
            array_map_delay <= {array_map_delay[1], array_map_req};
            trans_map_delay <= {trans_map_delay[1], trans_map_req && trans_map_grant};
        end
    end

    always_ff @(posedge clk) begin
        map_entry <= map_rd_data;
    end

    // ------------------------------------------------------------------------
    // Translation
    // ------------------------------------------------------------------------

    logic         alloc_valid;
    logic [4:0]   alloc_row;
    logic         alloc_take;
    logic [8:0]   alloc_slot;
    logic [4:0]   alloc_sample;
    logic         alloc_single;
    logic         rreq_space;
    logic         rreq_push;
    logic [32:0]  rreq_addr;
    logic [4:0]   rreq_tag;
    logic         stream_valid;
    logic         stream_pair;
    logic [4:0]   stream_sample;
    logic         stream_first;
    logic         stream_last;
    logic [33:0]  stream_addr;
    logic         stream_pop;
    logic         walk_done;
    logic [9:0]   rows_issued;
    logic [9:0]   batch_count;
    logic         trans_busy;

    emb_translation u_translation (
        .clk                 (clk),
        .rst                 (rst),
        .map_go              (map_go),
        .map_pass            (map_pass),
        .map_count           (map_count),
        .map_table_start     (map_table_start),
        .rreq_hold           (rreq_hold),
        .core_desc_row_base  (core_desc_row_base),
        .core_desc_grad_base (core_desc_grad_base),
        .map_req             (trans_map_req),
        .map_req_addr        (trans_map_addr),
        .map_grant           (trans_map_grant),
        .map_entry_valid     (trans_map_delay[2]),
        .map_entry           (map_entry),
        .alloc_valid         (alloc_valid),
        .alloc_row           (alloc_row),
        .alloc_take          (alloc_take),
        .alloc_slot          (alloc_slot),
        .alloc_sample        (alloc_sample),
        .alloc_single        (alloc_single),
        .rreq_space          (rreq_space),
        .rreq_push           (rreq_push),
        .rreq_addr           (rreq_addr),
        .rreq_tag            (rreq_tag),
        .stream_valid        (stream_valid),
        .stream_pair         (stream_pair),
        .stream_sample       (stream_sample),
        .stream_first        (stream_first),
        .stream_last         (stream_last),
        .stream_addr         (stream_addr),
        .stream_pop          (stream_pop),
        .walk_done           (walk_done),
        .rows_issued         (rows_issued),
        .batch_count         (batch_count),
        .busy                (trans_busy)
    );

    // ------------------------------------------------------------------------
    // Read request port register and skid
    // ------------------------------------------------------------------------

    logic        rreq_skid_valid;
    logic [32:0] rreq_skid_addr;
    logic [4:0]  rreq_skid_tag;
    logic        rreq_port_free;

    assign rreq_port_free = !west_rreq_valid || west_rreq_ready;
    assign rreq_space     = !rreq_skid_valid;

    always_ff @(posedge clk) begin
        if (rst) begin
            west_rreq_valid <= 1'b0;
            rreq_skid_valid <= 1'b0;
        end else if (rreq_port_free) begin
            west_rreq_valid <= rreq_skid_valid || rreq_push;
            rreq_skid_valid <= rreq_skid_valid && rreq_push;
        end else begin
            rreq_skid_valid <= rreq_skid_valid || rreq_push;
        end
    end

    always_ff @(posedge clk) begin
        if (rreq_port_free && rreq_skid_valid) begin
            west_rreq_addr <= rreq_skid_addr;
            west_rreq_tag  <= rreq_skid_tag;
        end else if (rreq_port_free && rreq_push) begin
            west_rreq_addr <= rreq_addr;
            west_rreq_tag  <= rreq_tag;
        end

        if (rreq_push && (rreq_skid_valid || !rreq_port_free)) begin
            rreq_skid_addr <= rreq_addr;
            rreq_skid_tag  <= rreq_tag;
        end
    end

    // ------------------------------------------------------------------------
    // Staging
    // ------------------------------------------------------------------------

    logic         row_ready;
    logic [4:0]   row_index;
    logic [8:0]   row_slot;
    logic [4:0]   row_sample;
    logic         row_single;
    logic         row_pop;
    logic         row_free;
    logic [4:0]   row_free_index;
    logic         stage_read_en;
    logic [4:0]   stage_read_row;
    logic [1:0]   stage_read_beat;
    logic [1:0]   stage_write_busy;
    logic [255:0] stage_read_data;
    logic         stage_stale;
    logic         stage_busy;

    emb_staging u_staging (
        .clk            (clk),
        .rst            (rst),
        .alloc_valid    (alloc_valid),
        .alloc_row      (alloc_row),
        .alloc_take     (alloc_take),
        .alloc_slot     (alloc_slot),
        .alloc_sample   (alloc_sample),
        .alloc_single   (alloc_single),
        .beat_valid     (rrsp_valid),
        .beat_tag       (rrsp_tag),
        .beat_data      (rrsp_data),
        .stale_beat     (stage_stale),
        .row_ready      (row_ready),
        .row_index      (row_index),
        .row_slot       (row_slot),
        .row_sample     (row_sample),
        .row_single     (row_single),
        .row_pop        (row_pop),
        .row_free       (row_free),
        .row_free_index (row_free_index),
        .read_en        (stage_read_en),
        .read_row       (stage_read_row),
        .read_beat      (stage_read_beat),
        .write_busy     (stage_write_busy),
        .read_data      (stage_read_data),
        .busy           (stage_busy)
    );

    // ------------------------------------------------------------------------
    // Gradient ingress
    // ------------------------------------------------------------------------

    logic       grad_write;
    logic [6:0] grad_entry;
    logic       grad_framing;
    logic       ingress_busy;

    emb_grad_ingress u_grad_ingress (
        .clk                 (clk),
        .rst                 (rst),
        .psum_owner_bwd_grad (psum_owner_bwd_grad),
        .combine_done        (combine_done),
        .beat_valid          (grad_valid),
        .beat_last           (grad_last),
        .ready               (east_grad_ready),
        .grad_write          (grad_write),
        .grad_entry          (grad_entry),
        .grad_done           (grad_done),
        .grad_framing_error  (grad_framing),
        .busy                (ingress_busy)
    );

    // ------------------------------------------------------------------------
    // Drain
    // ------------------------------------------------------------------------

    logic       drain_read;
    logic [6:0] drain_entry;
    logic       pool_capture;
    logic       pool_valid_next;
    logic       pool_last_next;
    logic       strobe_skip;
    logic       drain_busy;

    emb_drain u_drain (
        .clk             (clk),
        .rst             (rst),
        .strobe          (strobe),
        .sums_complete   (fwd_sums_complete),
        .avail           (east_pool_avail),
        .drain_read      (drain_read),
        .drain_entry     (drain_entry),
        .pool_capture    (pool_capture),
        .pool_valid_next (pool_valid_next),
        .pool_last_next  (pool_last_next),
        .drain_done      (drain_done),
        .strobe_ignored  (strobe_skip),
        .busy            (drain_busy)
    );

    // ------------------------------------------------------------------------
    // Adder array
    // ------------------------------------------------------------------------

    logic         sadd_head_valid;
    logic [33:0]  sadd_head_addr;
    logic [511:0] sadd_head_data;
    logic         sadd_pop;
    logic [255:0] pool_data;
    logic         array_busy;

    emb_adder_array u_adder_array (
        .clk                (clk),
        .rst                (rst),
        .map_go             (map_go),
        .map_pass           (map_pass),
        .batch_count        (batch_count),
        .psum_owner_fwd     (psum_owner_fwd),
        .psum_owner_bwd_map (psum_owner_bwd_map),
        .walk_done          (walk_done),
        .rows_issued        (rows_issued),
        .row_ready          (row_ready),
        .row_index          (row_index),
        .row_slot           (row_slot),
        .row_sample         (row_sample),
        .row_single         (row_single),
        .row_pop            (row_pop),
        .row_free           (row_free),
        .row_free_index     (row_free_index),
        .stage_read_en      (stage_read_en),
        .stage_read_row     (stage_read_row),
        .stage_read_beat    (stage_read_beat),
        .stage_write_busy   (stage_write_busy),
        .stage_read_data    (stage_read_data),
        .map_req            (array_map_req),
        .map_req_addr       (array_map_addr),
        .map_entry_valid    (array_map_delay[2]),
        .map_entry          (map_entry),
        .stream_valid       (stream_valid),
        .stream_pair        (stream_pair),
        .stream_sample      (stream_sample),
        .stream_first       (stream_first),
        .stream_last        (stream_last),
        .stream_addr        (stream_addr),
        .stream_pop         (stream_pop),
        .grad_write         (grad_write),
        .grad_entry         (grad_entry),
        .grad_data          (grad_data),
        .grad_done          (grad_done),
        .drain_read         (drain_read),
        .drain_entry        (drain_entry),
        .pool_capture       (pool_capture),
        .drain_done         (drain_done),
        .pool_data          (pool_data),
        .sadd_head_valid    (sadd_head_valid),
        .sadd_head_addr     (sadd_head_addr),
        .sadd_head_data     (sadd_head_data),
        .sadd_pop           (sadd_pop),
        .sadd_port_valid    (west_sadd_valid),
        .map_release        (map_release),
        .sums_complete      (fwd_sums_complete),
        .combine_done       (combine_done),
        .busy               (array_busy)
    );

    // ------------------------------------------------------------------------
    // Output port registers
    // ------------------------------------------------------------------------

    assign sadd_pop = sadd_head_valid && (!west_sadd_valid || west_sadd_ready);

    always_ff @(posedge clk) begin
        if (rst) begin
            west_sadd_valid <= 1'b0;
            east_pool_valid <= 1'b0;
            east_pool_last  <= 1'b0;
        end else begin
            if (!west_sadd_valid || west_sadd_ready) begin
                west_sadd_valid <= sadd_head_valid;
            end
            east_pool_valid <= pool_valid_next;
            east_pool_last  <= pool_last_next;
        end
    end

    always_ff @(posedge clk) begin
        if (sadd_pop) begin
            west_sadd_addr <= sadd_head_addr;
            west_sadd_data <= sadd_head_data;
        end
        if (pool_valid_next) begin
            east_pool_data <= pool_data;
        end
    end

    // ------------------------------------------------------------------------
    // Event pulses and busy
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            stale_beat         <= 1'b0;
            strobe_ignored     <= 1'b0;
            grad_framing_error <= 1'b0;
            back_busy          <= 1'b0;
        end else begin
            stale_beat         <= stage_stale;
            strobe_ignored     <= strobe_skip;
            grad_framing_error <= grad_framing;
            back_busy          <= trans_busy || stage_busy || array_busy || drain_busy || ingress_busy || west_rreq_valid || west_sadd_valid;
        end
    end

endmodule
