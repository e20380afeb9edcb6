// ----------------------------------------------------------------------------
// emb_core_busy.sv   core domain with busy masking assertions
// ----------------------------------------------------------------------------

module emb_core_busy
    import emb_pkg::*;
#(
    parameter int MUTANT     = 14,
    parameter bit QUEUE_TERM = 1'b1,
    parameter int STEP       = 6
) (
    input  logic                              clk,
    input  logic                              rst,

    input  logic                              fabric_enable,
    input  logic [TABLES-1:0]                 desc_valid,
    input  logic [TABLES*ROW_COUNT_WIDTH-1:0] desc_rows,
    input  logic [TABLES*BASE_WIDTH-1:0]      desc_row_base,
    input  logic [TABLES*BASE_WIDTH-1:0]      desc_grad_base,

    input  logic                              west_id_valid,
    input  logic [63:0]                       west_id_data,
    input  logic                              west_id_last,
    input  logic                              west_rreq_ready,
    input  logic                              west_rrsp_valid,
    input  logic [255:0]                      west_rrsp_data,
    input  logic [6:0]                        west_rrsp_tag,
    input  logic                              west_sadd_ready,
    input  logic                              east_drain_strobe,
    input  logic                              east_grad_valid,
    input  logic [255:0]                      east_grad_data,
    input  logic                              east_grad_last
);

    // ------------------------------------------------------------------------
    // Nets
    // ------------------------------------------------------------------------

    logic                              core_active;
    logic [STATUS_WIDTH-1:0]           core_status;

    logic                              id_accept_en;
    logic                              id_last_slot;
    logic                              map_free;
    logic                              batch_open;
    logic                              batch_open_pass;
    logic                              id_dropped;
    logic                              id_framing_error;
    logic                              map_done;
    logic [MAP_COUNT_WIDTH-1:0]        map_count;
    logic [TABLES*MAP_COUNT_WIDTH-1:0] map_table_start;
    logic                              map_pass;
    logic                              front_busy;

    logic                              map_rd_en;
    logic [MAP_ADDR_WIDTH-1:0]         map_rd_addr;
    logic [MAP_ENTRY_WIDTH-1:0]        map_rd_data;

    logic                              map_go;
    logic                              psum_owner_fwd;
    logic                              psum_owner_bwd_grad;
    logic                              psum_owner_bwd_map;
    logic                              rreq_hold;
    logic                              map_release;
    logic                              drain_done;
    logic                              combine_done;
    logic                              stale_beat;
    logic                              strobe_ignored;
    logic                              grad_framing_error;
    logic                              back_busy;

    logic                              west_id_ready;
    logic                              west_rreq_valid;
    logic [39:7]                       west_rreq_addr;
    logic [4:0]                        west_rreq_tag;
    logic                              west_sadd_valid;
    logic [39:6]                       west_sadd_addr;
    logic [511:0]                      west_sadd_data;
    logic                              east_pool_valid;
    logic [255:0]                      east_pool_data;
    logic                              east_pool_last;
    logic                              east_pool_avail;
    logic                              east_grad_ready;

    // ------------------------------------------------------------------------
    // Core domain
    // ------------------------------------------------------------------------

    emb_control u_control (
        .clk                 (clk),
        .rst                 (rst),
        .fabric_enable       (fabric_enable),
        .core_active         (core_active),
        .status_counters     (core_status),
        .id_accept_en        (id_accept_en),
        .id_last_slot        (id_last_slot),
        .map_free            (map_free),
        .batch_open          (batch_open),
        .batch_open_pass     (batch_open_pass),
        .id_dropped          (id_dropped),
        .id_framing_error    (id_framing_error),
        .map_done            (map_done),
        .front_busy          (front_busy),
        .map_go              (map_go),
        .psum_owner_fwd      (psum_owner_fwd),
        .psum_owner_bwd_grad (psum_owner_bwd_grad),
        .psum_owner_bwd_map  (psum_owner_bwd_map),
        .rreq_hold           (rreq_hold),
        .map_release         (map_release),
        .drain_done          (drain_done),
        .combine_done        (combine_done),
        .stale_beat          (stale_beat),
        .strobe_ignored      (strobe_ignored),
        .grad_framing_error  (grad_framing_error),
        .back_busy           (back_busy)
    );

    emb_front #(
        .SORT_LANES (DEFAULT_SORT_LANES)
    ) u_front (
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
        .map_free         (map_free),
        .batch_open       (batch_open),
        .batch_open_pass  (batch_open_pass),
        .id_dropped       (id_dropped),
        .id_framing_error (id_framing_error),
        .map_done         (map_done),
        .map_count        (map_count),
        .map_table_start  (map_table_start),
        .map_pass         (map_pass),
        .front_busy       (front_busy),
        .map_rd_en        (map_rd_en),
        .map_rd_addr      (map_rd_addr),
        .map_rd_data      (map_rd_data)
    );

    emb_back u_back (
        .clk                 (clk),
        .rst                 (rst),
        .west_rreq_valid     (west_rreq_valid),
        .west_rreq_ready     (west_rreq_ready),
        .west_rreq_addr      (west_rreq_addr),
        .west_rreq_tag       (west_rreq_tag),
        .west_rrsp_valid     (west_rrsp_valid),
        .west_rrsp_data      (west_rrsp_data),
        .west_rrsp_tag       (west_rrsp_tag),
        .west_sadd_valid     (west_sadd_valid),
        .west_sadd_ready     (west_sadd_ready),
        .west_sadd_addr      (west_sadd_addr),
        .west_sadd_data      (west_sadd_data),
        .east_pool_valid     (east_pool_valid),
        .east_pool_data      (east_pool_data),
        .east_pool_last      (east_pool_last),
        .east_pool_avail     (east_pool_avail),
        .east_drain_strobe   (east_drain_strobe),
        .east_grad_valid     (east_grad_valid),
        .east_grad_ready     (east_grad_ready),
        .east_grad_data      (east_grad_data),
        .east_grad_last      (east_grad_last),
        .map_go              (map_go),
        .map_pass            (map_pass),
        .map_count           (map_count),
        .map_table_start     (map_table_start),
        .psum_owner_fwd      (psum_owner_fwd),
        .psum_owner_bwd_grad (psum_owner_bwd_grad),
        .psum_owner_bwd_map  (psum_owner_bwd_map),
        .rreq_hold           (rreq_hold),
        .core_desc_row_base  (desc_row_base),
        .core_desc_grad_base (desc_grad_base),
        .map_release         (map_release),
        .fwd_sums_complete   (),
        .drain_done          (drain_done),
        .grad_done           (),
        .combine_done        (combine_done),
        .stale_beat          (stale_beat),
        .strobe_ignored      (strobe_ignored),
        .grad_framing_error  (grad_framing_error),
        .back_busy           (back_busy),
        .map_rd_en           (map_rd_en),
        .map_rd_addr         (map_rd_addr),
        .map_rd_data         (map_rd_data)
    );

    // ------------------------------------------------------------------------
    // Reset at power-up
    // ------------------------------------------------------------------------

    // Every register without an initial value starts undefined, so the
    // first cycle must be a reset cycle.
    logic first_cycle = 1'b1;

    always_ff @(posedge clk) begin
        first_cycle <= 1'b0;
    end

    always_comb begin
        if (first_cycle) begin
            assume (rst);
        end
    end

    // ------------------------------------------------------------------------
    // Mutant copies of the faulty registers
    // ------------------------------------------------------------------------

    logic array_busy_mutant;
    logic front_busy_mutant;
    logic back_busy_mutant;

    assign array_busy_mutant = u_back.u_adder_array.grads_in
                             || u_back.u_adder_array.cur_valid
                             || !u_back.u_adder_array.pipeline_empty
                             || u_back.u_adder_array.sadd_head_valid;

    always_ff @(posedge clk) begin
        if (rst) begin
            front_busy_mutant <= 1'b0;
            back_busy_mutant  <= 1'b0;
        end else begin
            front_busy_mutant <= u_front.ingress_busy | u_front.sorter_busy | u_front.dedup_busy;
            back_busy_mutant  <= u_back.trans_busy || u_back.stage_busy || array_busy_mutant
                              || u_back.drain_busy || u_back.ingress_busy || west_rreq_valid
                              || west_sadd_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Masking of the fault at core_active
    // ------------------------------------------------------------------------

    // The other terms of the next core_active for the mutant under check.
    // With QUEUE_TERM at 0 the pass queue is left out.
    logic other_terms;
    logic queue_term;

    assign queue_term  = QUEUE_TERM & u_control.head_valid_next;
    assign other_terms = u_control.enable_sync
                       | u_control.id_accept_en
                       | (|u_control.accept_history)
                       | queue_term
                       | ((MUTANT == 14) ? back_busy : front_busy);

    // ------------------------------------------------------------------------
    // Ingress framing
    // ------------------------------------------------------------------------

    // The port count runs ahead of the framing count by the words held in
    // the main and skid registers.
    function automatic logic [8:0] advance(input logic [8:0] count, input logic last);
        return (last || (count == 9'd511)) ? 9'd0 : count + 9'd1;
    endfunction

    logic [8:0] count_main;
    logic [8:0] count_skid;
    logic       framing_held;

    assign count_main   = u_front.u_ingress.main_valid
                        ? advance(u_front.u_ingress.id_count, u_front.u_ingress.main_word[42])
                        : u_front.u_ingress.id_count;
    assign count_skid   = u_front.u_ingress.skid_valid
                        ? advance(count_main, u_front.u_ingress.skid_word[42])
                        : count_main;
    assign framing_held = (u_front.u_ingress.port_count == count_skid)
                        && (u_front.u_ingress.in_batch == (u_front.u_ingress.id_count != 9'd0))
                        && (u_front.u_ingress.main_valid || !u_front.u_ingress.skid_valid);

    // ------------------------------------------------------------------------
    // Drain start
    // ------------------------------------------------------------------------

    // Entry 0 is read exactly in the cycle after a drain starts, which
    // stands in for the drain's entry counter in the back-end step.
    logic start_last;
    logic first_read_held;

    always_ff @(posedge clk) begin
        start_last <= !rst && u_back.u_drain.start;
    end

    assign first_read_held = (u_back.u_drain.drain_read && (u_back.u_drain.drain_entry == 7'd0))
                          == start_last;

    // ------------------------------------------------------------------------
    // Batches held by the front end and by the back end
    // ------------------------------------------------------------------------

    // The front end holds a batch from batch_open to its map_done, and the
    // back end from map_done to the pass queue pop. Both counts saturate, so
    // each is a lower bound of the true count.
    logic       queue_pop;
    logic [3:0] held_front;
    logic [3:0] held_back;
    logic [4:0] held_total;

    assign queue_pop  = drain_done | combine_done;
    assign held_total = held_front + held_back;

    always_ff @(posedge clk) begin
        if (rst) begin
            held_front <= '0;
            held_back  <= '0;
        end else begin
            held_front <= held_front + 4'(batch_open && (held_front != 4'd15)) - 4'(map_done);
            held_back  <= held_back + 4'(map_done && (held_back != 4'd15)) - 4'(queue_pop);
        end
    end

    // ------------------------------------------------------------------------
    // Faults seen at the mutated registers
    // ------------------------------------------------------------------------

    logic front_differs;
    logic back_differs;
    logic front_differs_last;
    logic back_differs_last;
    logic differs_last;
    logic other_last;

    assign front_differs = !rst && (front_busy != front_busy_mutant);
    assign back_differs  = !rst && (back_busy != back_busy_mutant);

    always_ff @(posedge clk) begin
        front_differs_last <= front_differs;
        back_differs_last  <= back_differs;
        other_last         <= other_terms;
    end

    assign differs_last = (MUTANT == 14) ? front_differs_last : back_differs_last;

    // ------------------------------------------------------------------------
    // Checks by step
    // ------------------------------------------------------------------------

    // Each step assumes only what earlier steps proved. Steps 1 to 4 serve
    // both mutants, and steps 3 and 4 are run on the front end and the back
    // end alone, with the other side cut out.
    logic front_holds;
    logic back_holds;
    logic queue_sum;

    assign front_holds = (!map_done || (held_front != '0))
                      && (!front_differs_last || (held_front != '0));
    assign back_holds  = (!queue_pop || (held_back != '0))
                      && (!back_differs_last || (held_back != '0));
    assign queue_sum   = (5'(u_control.queue_count) == held_total)
                      && (held_total <= 5'(PASS_QUEUE_DEPTH))
                      && (!differs_last || (u_control.queue_count != '0));

    logic assumed;
    logic checked;

    always_comb begin
        case (STEP)
            1: begin
                assumed = 1'b1;
                checked = framing_held;
            end
            2: begin
                assumed = 1'b1;
                checked = first_read_held;
            end
            3: begin
                assumed = framing_held;
                checked = front_holds;
            end
            4: begin
                assumed = first_read_held;
                checked = back_holds;
            end
            5: begin
                assumed = framing_held && front_holds && back_holds;
                checked = queue_sum;
            end
            default: begin
                assumed = framing_held && front_holds && back_holds && queue_sum;
                checked = !differs_last || other_last;
            end
        endcase
    end

    always_comb begin
        if (!first_cycle) begin
            assume (assumed);
            assert (checked);
        end
    end

endmodule
