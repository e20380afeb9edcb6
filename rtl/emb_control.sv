// ----------------------------------------------------------------------------
// emb_control.sv   batch order, buffer ownership and status counters
// ----------------------------------------------------------------------------

module emb_control
    import emb_pkg::*;
(
    input  logic                    clk,
    input  logic                    rst,

    input  logic                    fabric_enable,
    output logic                    core_active,
    output logic [STATUS_WIDTH-1:0] status_counters,

    output logic                    id_accept_en,
    output logic                    id_last_slot,
    output logic                    map_free,
    input  logic                    batch_open,
    input  logic                    batch_open_pass,
    input  logic                    id_dropped,
    input  logic                    id_framing_error,
    input  logic                    map_done,
    input  logic                    front_busy,

    output logic                    map_go,
    output logic                    psum_owner_fwd,
    output logic                    psum_owner_bwd_grad,
    output logic                    psum_owner_bwd_map,
    output logic                    rreq_hold,
    input  logic                    map_release,
    input  logic                    drain_done,
    input  logic                    combine_done,
    input  logic                    stale_beat,
    input  logic                    strobe_ignored,
    input  logic                    grad_framing_error,
    input  logic                    back_busy
);

    localparam int                           QUEUE_COUNT_WIDTH = PASS_POINTER_WIDTH + 1;
    localparam logic [QUEUE_COUNT_WIDTH-1:0] QUEUE_FULL        = QUEUE_COUNT_WIDTH'(PASS_QUEUE_DEPTH);
    localparam logic [RREQ_HOLD_WIDTH-1:0]   HOLD_LAST         = RREQ_HOLD_WIDTH'(RREQ_HOLD_CYCLES - 1);

    logic                          enable_sync;
    logic                          enable_seen_low;
    logic                          armed;
    logic                          armed_next;
    logic [2:0]                    accept_history;

    logic [PASS_QUEUE_DEPTH-1:0]   queue_pass;
    logic [PASS_QUEUE_DEPTH-1:0]   queue_pass_next;
    logic [PASS_POINTER_WIDTH-1:0] queue_head;
    logic [PASS_POINTER_WIDTH-1:0] queue_head_next;
    logic [PASS_POINTER_WIDTH-1:0] queue_tail;
    logic [PASS_POINTER_WIDTH-1:0] queue_tail_next;
    logic [QUEUE_COUNT_WIDTH-1:0]  queue_count;
    logic [QUEUE_COUNT_WIDTH-1:0]  queue_count_next;
    logic                          queue_pop;

    logic                          map_loaded;
    logic                          map_loaded_next;
    logic [PASS_POINTER_WIDTH-1:0] map_slot;
    logic [PASS_POINTER_WIDTH-1:0] map_slot_next;

    logic                          head_valid_next;
    logic                          head_backward_next;
    logic                          head_in_map_next;

    logic [RREQ_HOLD_WIDTH-1:0]    hold_count;

    logic [15:0]                   batches_finished;
    logic [15:0]                   ids_dropped;
    logic [15:0]                   stale_beats;
    logic [7:0]                    strobes_ignored;
    logic [7:0]                    framing_errors;

    // ------------------------------------------------------------------------
    // Enable and re-arm
    // ------------------------------------------------------------------------

    emb_sync #(
        .WIDTH (1)
    ) u_enable_sync (
        .clk      (clk),
        .async_in (fabric_enable),
        .sync_out (enable_sync)
    );

    // After a core reset the links stay closed until the enable has been
    // seen low and then high, so senders restart at a batch boundary.
    assign armed_next = armed | (enable_seen_low & enable_sync);

    always_ff @(posedge clk) begin
        if (rst) begin
            enable_seen_low <= 1'b0;
            armed           <= 1'b0;
        end else begin
            enable_seen_low <= enable_seen_low | !enable_sync;
            armed           <= armed_next;
        end
    end

    // ------------------------------------------------------------------------
    // Pass queue
    // ------------------------------------------------------------------------

    assign queue_pop = drain_done | combine_done;

    always_comb begin
        queue_pass_next = queue_pass;
        if (batch_open) begin
            queue_pass_next[queue_tail] = batch_open_pass;
        end
    end

    assign queue_head_next  = queue_head + PASS_POINTER_WIDTH'(queue_pop);
    assign queue_tail_next  = queue_tail + PASS_POINTER_WIDTH'(batch_open);
    assign queue_count_next = queue_count + QUEUE_COUNT_WIDTH'(batch_open) - QUEUE_COUNT_WIDTH'(queue_pop);

    always_ff @(posedge clk) begin
        if (rst) begin
            queue_head  <= '0;
            queue_tail  <= '0;
            queue_count <= '0;
        end else begin
            queue_head  <= queue_head_next;
            queue_tail  <= queue_tail_next;
            queue_count <= queue_count_next;
        end
    end

    always_ff @(posedge clk) begin
        queue_pass <= queue_pass_next;
    end

    // ------------------------------------------------------------------------
    // Dedup map ownership
    // ------------------------------------------------------------------------

    assign map_loaded_next = map_done | (map_loaded & !map_release);
    assign map_slot_next   = map_slot + PASS_POINTER_WIDTH'(map_release);

    always_ff @(posedge clk) begin
        if (rst) begin
            map_loaded <= 1'b0;
            map_slot   <= '0;
            map_free   <= 1'b1;
            map_go     <= 1'b0;
        end else begin
            map_loaded <= map_loaded_next;
            map_slot   <= map_slot_next;
            map_free   <= !map_loaded_next;
            map_go     <= map_done;
        end
    end

    // ------------------------------------------------------------------------
    // Partial-sum ownership
    // ------------------------------------------------------------------------

    // The buffer belongs to the oldest batch in the queue. Its adds or its
    // combine may run only while that batch is also the one in the map.
    assign head_valid_next    = queue_count_next != '0;

    // At most one free place in the pass queue after this cycle
    assign id_last_slot       = queue_count_next >= QUEUE_FULL - QUEUE_COUNT_WIDTH'(1);
    assign head_backward_next = queue_pass_next[queue_head_next];
    assign head_in_map_next   = map_loaded_next & (map_slot_next == queue_head_next);

    always_ff @(posedge clk) begin
        if (rst) begin
            psum_owner_fwd      <= 1'b0;
            psum_owner_bwd_grad <= 1'b0;
            psum_owner_bwd_map  <= 1'b0;
        end else begin
            psum_owner_fwd      <= head_valid_next & !head_backward_next & head_in_map_next;
            psum_owner_bwd_grad <= head_valid_next & head_backward_next;
            psum_owner_bwd_map  <= head_valid_next & head_backward_next & head_in_map_next;
        end
    end

    // ------------------------------------------------------------------------
    // Ingress enable and activity
    // ------------------------------------------------------------------------

    // The activity flag stays up for three cycles after the ingress enable
    // falls, to cover an ID taken on the registered ready until the front
    // end reports busy two cycles later. The fabric locks descriptors on it.
    always_ff @(posedge clk) begin
        if (rst) begin
            id_accept_en   <= 1'b0;
            accept_history <= 3'b000;
            core_active    <= 1'b0;
        end else begin
            id_accept_en   <= armed_next & enable_sync & (queue_count_next != QUEUE_FULL);
            accept_history <= {accept_history[1:0], id_accept_en};
            core_active    <= enable_sync | id_accept_en | (|accept_history) | head_valid_next | front_busy | back_busy;
        end
    end

    // ------------------------------------------------------------------------
    // Read hold-off
    // ------------------------------------------------------------------------

    // Reads stay blocked for 1,024 cycles after a core reset, the memory
    // network's round-trip bound, so every beat of a read issued before the
    // reset has come back and been dropped as stale before a tag is reused.
    always_ff @(posedge clk) begin
        if (rst) begin
            hold_count <= '0;
            rreq_hold  <= 1'b1;
        end else if (rreq_hold) begin
            hold_count <= hold_count + 1'b1;
            rreq_hold  <= hold_count != HOLD_LAST;
        end
    end

    // ------------------------------------------------------------------------
    // Status counters
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            batches_finished <= '0;
            ids_dropped      <= '0;
            stale_beats      <= '0;
            strobes_ignored  <= '0;
            framing_errors   <= '0;
        end else begin
            batches_finished <= batches_finished + 16'(queue_pop);
            ids_dropped      <= ids_dropped + 16'(id_dropped);
            stale_beats      <= stale_beats + 16'(stale_beat);
            strobes_ignored  <= strobes_ignored + 8'(strobe_ignored);
            framing_errors   <= framing_errors + 8'(id_framing_error) + 8'(grad_framing_error);
        end
    end

    assign status_counters = {framing_errors, strobes_ignored, stale_beats, ids_dropped, batches_finished};

endmodule
