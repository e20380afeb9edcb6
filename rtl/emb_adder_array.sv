// ----------------------------------------------------------------------------
// emb_adder_array.sv   accumulate and combine sequencing over eight slices
// ----------------------------------------------------------------------------

module emb_adder_array (
    input  logic         clk,
    input  logic         rst,

    // batch control
    input  logic         map_go,
    input  logic         map_pass,
    input  logic [9:0]   batch_count,
    input  logic         psum_owner_fwd,
    input  logic         psum_owner_bwd_map,
    input  logic         walk_done,
    input  logic [9:0]   rows_issued,

    // completed rows from staging
    input  logic         row_ready,
    input  logic [4:0]   row_index,
    input  logic [8:0]   row_slot,
    input  logic [4:0]   row_sample,
    input  logic         row_single,
    output logic         row_pop,
    output logic         row_free,
    output logic [4:0]   row_free_index,

    // staging read port
    output logic         stage_read_en,
    output logic [4:0]   stage_read_row,
    output logic [1:0]   stage_read_beat,
    input  logic [1:0]   stage_write_busy,
    input  logic [255:0] stage_read_data,

    // dedup map reads
    output logic         map_req,
    output logic [8:0]   map_req_addr,
    input  logic         map_entry_valid,
    input  logic [31:0]  map_entry,

    // combine stream
    input  logic         stream_valid,
    input  logic         stream_pair,
    input  logic [4:0]   stream_sample,
    input  logic         stream_first,
    input  logic         stream_last,
    input  logic [33:0]  stream_addr,
    output logic         stream_pop,

    // gradient writes
    input  logic         grad_write,
    input  logic [6:0]   grad_entry,
    input  logic [255:0] grad_data,
    input  logic         grad_done,

    // drain reads
    input  logic         drain_read,
    input  logic [6:0]   drain_entry,
    input  logic         pool_capture,
    input  logic         drain_done,
    output logic [255:0] pool_data,

    // scatter-add queue head
    output logic         sadd_head_valid,
    output logic [33:0]  sadd_head_addr,
    output logic [511:0] sadd_head_data,
    input  logic         sadd_pop,
    input  logic         sadd_port_valid,

    output logic         map_release,
    output logic         sums_complete,
    output logic         combine_done,
    output logic         busy
);

    localparam logic [1:0] A_READ       = 2'd0;
    localparam logic [1:0] A_WRITE      = 2'd1;
    localparam logic [1:0] A_WRITTEN    = 2'd2;
    localparam logic [1:0] A_ZERO       = 2'd3;

    localparam logic [1:0] B_STAGING    = 2'd0;
    localparam logic [1:0] B_WRITE      = 2'd1;
    localparam logic [1:0] B_MINUS_ZERO = 2'd2;

    // Eight results cover the seven cycles from a combine read to the
    // return of its queue slot, so single-ID rows run at one read a cycle.
    localparam int QUEUE_DEPTH = 8;
    localparam int QUEUE_BITS  = 3;

    // ------------------------------------------------------------------------
    // Batch state
    // ------------------------------------------------------------------------

    logic       fwd_active;
    logic       fwd_flush;
    logic       bwd_active;
    logic       bwd_flush;
    logic       grads_in;
    logic [9:0] rows_finished;
    logic       fwd_finish;
    logic       bwd_finish;
    logic       pipeline_empty;
    logic       combine_empty;

    // ------------------------------------------------------------------------
    // Pipeline control, stages 1 (operand) to 5 (write)
    // ------------------------------------------------------------------------

    logic [5:1]  stage_valid;
    logic [5:1]  stage_write;
    logic [5:1]  stage_output;
    logic [6:0]  stage_entry [1:5];

    logic        issue_fwd;
    logic        issue_combine;
    logic        issue_valid;
    logic        issue_write;
    logic        issue_output;
    logic [6:0]  issue_entry;
    logic        read_en;
    logic [6:0]  read_addr;
    logic [1:0]  select_a;
    logic [1:0]  select_b;

    // ------------------------------------------------------------------------
    // Forward sequencer
    // ------------------------------------------------------------------------

    logic       cur_valid;
    logic [4:0] cur_row;
    logic [8:0] cur_index;
    logic [4:0] cur_sample;
    logic [3:0] cur_pending;
    logic       next_known;
    logic       next_same_row;
    logic [4:0] next_sample;
    logic       fetch_pending;
    logic       fwd_run;
    logic [3:0] hazard;
    logic [3:0] beat_ok;
    logic [1:0] issue_beat;
    logic       last_beat;
    logic       row_ends;
    logic       load_row;
    logic [9:0] next_index;

    // Beats of one ID may go in any order, so a read lost to a returned
    // beat's write moves on to the other macro. Adds to one entry then keep
    // four cycles apart only through this interlock on stages 1 to 3.
    always_comb begin
        hazard = 4'd0;
        for (int s = 1; s <= 3; s++) begin
            if (stage_valid[s] && stage_write[s] && (stage_entry[s][6:2] == cur_sample)) begin
                hazard[stage_entry[s][1:0]] = 1'b1;
            end
        end
    end

    assign last_beat = (cur_pending == 4'b0001) || (cur_pending == 4'b0010) || (cur_pending == 4'b0100) || (cur_pending == 4'b1000);

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            beat_ok[b] = cur_pending[b] && !stage_write_busy[b % 2] && !hazard[b];
        end
        issue_beat = 2'd0;
        for (int b = 3; b >= 0; b--) begin
            if (beat_ok[b]) begin
                issue_beat = 2'(b);
            end
        end
    end

    assign fwd_run    = fwd_active && psum_owner_fwd;
    assign issue_fwd  = fwd_run && cur_valid && (beat_ok != 4'd0) && (!last_beat || next_known);
    assign row_ends   = issue_fwd && last_beat && !next_same_row;
    assign load_row   = fwd_run && row_ready && (!cur_valid || row_ends);
    assign next_index = {1'b0, cur_index} + 10'd1;

    always_ff @(posedge clk) begin
        if (rst) begin
            cur_valid     <= 1'b0;
            next_known    <= 1'b0;
            fetch_pending <= 1'b0;
            map_req       <= 1'b0;
        end else begin
            map_req <= 1'b0;

            if (map_entry_valid && fetch_pending) begin
                fetch_pending <= 1'b0;
                next_known    <= 1'b1;
                next_same_row <= !map_entry[31];
                next_sample   <= map_entry[30:26];
            end

            // Step to the next beat, the next ID of the row, or a new row
            if (issue_fwd) begin
                cur_pending[issue_beat] <= 1'b0;
                if (last_beat && next_same_row) begin
                    cur_index   <= next_index[8:0];
                    cur_sample  <= next_sample;
                    cur_pending <= 4'hf;
                    if (next_index + 10'd1 < batch_count) begin
                        next_known    <= 1'b0;
                        fetch_pending <= 1'b1;
                        map_req       <= 1'b1;
                    end else begin
                        next_same_row <= 1'b0;
                    end
                end else if (row_ends && !load_row) begin
                    cur_valid <= 1'b0;
                end
            end

            if (load_row) begin
                cur_valid   <= 1'b1;
                cur_row     <= row_index;
                cur_index   <= row_slot;
                cur_sample  <= row_sample;
                cur_pending <= 4'hf;
                if (row_single) begin
                    next_known    <= 1'b1;
                    next_same_row <= 1'b0;
                end else begin
                    next_known    <= 1'b0;
                    fetch_pending <= 1'b1;
                    map_req       <= 1'b1;
                end
            end
        end
    end

    // Every map request reads the entry after the one just loaded into
    // cur_index. The increment follows the register, since row_slot comes
    // late through two table lookups in staging.
    assign map_req_addr = cur_index + 9'd1;

    assign row_pop         = load_row;
    assign row_free        = row_ends;
    assign row_free_index  = cur_row;
    assign stage_read_en   = issue_fwd;
    assign stage_read_row  = cur_row;
    assign stage_read_beat = issue_beat;

    // ------------------------------------------------------------------------
    // Combine sequencer
    // ------------------------------------------------------------------------

    logic [1:0]   combine_beat;
    logic         combine_run;
    logic         row_start;
    logic         single_row;
    logic         start_ready;
    logic [4:0]   credits;
    logic [4:0]   credits_taken;
    logic [33:0]  address_queue [0:3];
    logic [1:0]   address_write;
    logic [1:0]   address_read;
    logic [1:0]   output_beat;

    assign combine_run = bwd_active && psum_owner_bwd_map && grads_in;
    assign row_start   = stream_first && (combine_beat == 2'd0);
    assign single_row  = stream_first && stream_last;

    // A row of several IDs must run without a gap, since each ID's sums
    // reach the next only through the write-stage forward. It starts only
    // with its second entry queued and room reserved for all four results.
    always_comb begin
        if (!stream_valid) begin
            start_ready = 1'b0;
        end else if (single_row) begin
            start_ready = (credits != 5'd0);
        end else if (row_start) begin
            start_ready = stream_pair && (credits >= 5'd4);
        end else begin
            start_ready = 1'b1;
        end
    end

    assign issue_combine = combine_run && start_ready;
    assign stream_pop    = issue_combine && (combine_beat == 2'd3);

    always_comb begin
        credits_taken = 5'd0;
        if (issue_combine && single_row) begin
            credits_taken = 5'd1;
        end else if (issue_combine && row_start) begin
            credits_taken = 5'd4;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            combine_beat  <= 2'd0;
            credits       <= 5'(QUEUE_DEPTH);
            address_write <= 2'd0;
            address_read  <= 2'd0;
            output_beat   <= 2'd0;
        end else begin
            if (issue_combine) begin
                combine_beat <= combine_beat + 2'd1;
            end

            credits <= credits - credits_taken + {4'd0, sadd_pop};

            if (issue_combine && row_start) begin
                address_queue[address_write] <= stream_addr;
                address_write                <= address_write + 2'd1;
            end

            if (sadd_pop) begin
                output_beat <= output_beat + 2'd1;
                if (output_beat == 2'd3) begin
                    address_read <= address_read + 2'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read stage: port sharing, forwarding and the valid map
    // ------------------------------------------------------------------------

    logic [127:0] entry_valid;
    logic [3:0]   beat_valid;
    logic [3:0]   beat_write;
    logic [3:0]   beat_written;
    logic         forward_write;
    logic         forward_written;
    logic         forward_valid;

    assign issue_valid  = issue_fwd || issue_combine;
    assign issue_write  = issue_fwd;
    assign issue_output = issue_combine && stream_last;

    // The forward and combine sequencers never run together, so the entry
    // is picked by the batch state and not by the late issue decision.
    assign issue_entry  = fwd_run ? {cur_sample, issue_beat} : {stream_sample, combine_beat};

    // Forward lookups are made for all four beats of the current sample
    // and the issued beat picks one, which keeps the 128-entry valid map
    // and the stage compares off the hazard and beat-choice logic.
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            beat_valid[b]   = entry_valid[{cur_sample, 2'(b)}];
            beat_write[b]   = stage_valid[4] && stage_write[4] && (stage_entry[4] == {cur_sample, 2'(b)});
            beat_written[b] = stage_valid[5] && stage_write[5] && (stage_entry[5] == {cur_sample, 2'(b)});
        end
    end

    assign forward_write   = beat_write[issue_beat];
    assign forward_written = beat_written[issue_beat];
    assign forward_valid   = beat_valid[issue_beat];

    always_comb begin
        read_en   = issue_valid || drain_read;
        read_addr = drain_read ? drain_entry : issue_entry;

        if (drain_read) begin
            select_a = entry_valid[drain_entry] ? A_READ : A_ZERO;
        end else if (issue_combine) begin
            select_a = A_READ;
        end else if (forward_write) begin
            select_a = A_WRITE;
        end else if (forward_written) begin
            select_a = A_WRITTEN;
        end else if (forward_valid) begin
            select_a = A_READ;
        end else begin
            select_a = A_ZERO;
        end

        if (!issue_combine) begin
            select_b = B_STAGING;
        end else if (stream_first) begin
            select_b = B_MINUS_ZERO;
        end else begin
            select_b = B_WRITE;
        end
    end

    // Valid map, cleared when the batch gives the buffer up
    always_ff @(posedge clk) begin
        if (rst || drain_done || combine_done) begin
            entry_valid <= '0;
        end else begin
            if (issue_fwd) begin
                entry_valid[issue_entry] <= 1'b1;
            end
            if (grad_write) begin
                entry_valid[grad_entry] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[4:1], issue_valid};
        end
    end

    always_ff @(posedge clk) begin
        stage_write    <= {stage_write[4:1], issue_write};
        stage_output   <= {stage_output[4:1], issue_output};
        stage_entry[1] <= issue_entry;
        for (int s = 2; s <= 5; s++) begin
            stage_entry[s] <= stage_entry[s - 1];
        end
    end

    // ------------------------------------------------------------------------
    // Lane-pair slices
    // ------------------------------------------------------------------------

    logic         write_en;
    logic [6:0]   write_addr;
    logic [511:0] sum_row;

    assign write_en   = grad_write || (stage_valid[5] && stage_write[5]);
    assign write_addr = grad_write ? grad_entry : stage_entry[5];

    for (genvar m = 0; m < 8; m++) begin : g_slice
        emb_psum_slice u_slice (
            .clk            (clk),
            .read_en        (read_en),
            .read_addr      (read_addr),
            .select_a       (select_a),
            .select_b       (select_b),
            .staging_pair   (stage_read_data[32 * m +: 32]),
            .write_en       (write_en),
            .write_addr     (write_addr),
            .write_gradient (grad_write),
            .gradient_pair  (grad_data[32 * m +: 32]),
            .pool_capture   (pool_capture),
            .sum_pair       (sum_row[64 * m +: 64]),
            .pool_pair      (pool_data[32 * m +: 32])
        );
    end

    // ------------------------------------------------------------------------
    // Scatter-add queue
    // ------------------------------------------------------------------------

    logic [511:0]          queue_data [0:QUEUE_DEPTH-1];
    logic [QUEUE_BITS-1:0] queue_write;
    logic [QUEUE_BITS-1:0] queue_read;
    logic [QUEUE_BITS:0]   queue_count;
    logic                  queue_push;

    assign queue_push = stage_valid[5] && stage_output[5];

    always_ff @(posedge clk) begin
        if (queue_push) begin
            queue_data[queue_write] <= sum_row;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            queue_write <= '0;
            queue_read  <= '0;
            queue_count <= '0;
        end else begin
            if (queue_push) begin
                queue_write <= queue_write + 1'b1;
            end
            if (sadd_pop) begin
                queue_read <= queue_read + 1'b1;
            end
            queue_count <= queue_count + {{QUEUE_BITS{1'b0}}, queue_push} - {{QUEUE_BITS{1'b0}}, sadd_pop};
        end
    end

    assign sadd_head_valid = (queue_count != '0);
    assign sadd_head_data  = queue_data[queue_read];
    assign sadd_head_addr  = {address_queue[address_read][33:2], output_beat};

    // ------------------------------------------------------------------------
    // Batch sequencing
    // ------------------------------------------------------------------------

    assign pipeline_empty = (stage_valid == '0);
    assign combine_empty  = pipeline_empty && !sadd_head_valid && !sadd_port_valid;

    assign fwd_finish = fwd_active && psum_owner_fwd && !cur_valid && !row_ready && walk_done && (rows_finished == rows_issued);
    assign bwd_finish = combine_run && walk_done && !stream_valid && (combine_beat == 2'd0);

    always_ff @(posedge clk) begin
        if (rst) begin
            fwd_active    <= 1'b0;
            fwd_flush     <= 1'b0;
            bwd_active    <= 1'b0;
            bwd_flush     <= 1'b0;
            grads_in      <= 1'b0;
            rows_finished <= 10'd0;
            map_release   <= 1'b0;
            sums_complete <= 1'b0;
            combine_done  <= 1'b0;
        end else begin
            map_release   <= fwd_finish || bwd_finish;
            sums_complete <= 1'b0;
            combine_done  <= 1'b0;

            if (row_free) begin
                rows_finished <= rows_finished + 10'd1;
            end

            if (map_go) begin
                fwd_active    <= !map_pass;
                bwd_active    <= map_pass;
                rows_finished <= 10'd0;
            end

            if (fwd_finish) begin
                fwd_active <= 1'b0;
                fwd_flush  <= 1'b1;
            end

            if (fwd_flush && pipeline_empty) begin
                fwd_flush     <= 1'b0;
                sums_complete <= 1'b1;
            end

            if (grad_done) begin
                grads_in <= 1'b1;
            end

            if (bwd_finish) begin
                bwd_active <= 1'b0;
                bwd_flush  <= 1'b1;
            end

            if (bwd_flush && combine_empty) begin
                bwd_flush    <= 1'b0;
                grads_in     <= 1'b0;
                combine_done <= 1'b1;
            end
        end
    end

    assign busy = fwd_active || fwd_flush || bwd_active || bwd_flush || grads_in || cur_valid || !pipeline_empty || sadd_head_valid;

endmodule
