// ----------------------------------------------------------------------------
// emb_run_merger.sv   two-way merge passes over the sort buffers
// ----------------------------------------------------------------------------

module emb_run_merger #(
    parameter int SORT_LANES = 8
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

    localparam int         DEPTH      = 3;
    localparam int         FILL       = $clog2(DEPTH + 1);
    localparam logic [7:0] FIRST_MASK = 8'(SORT_LANES - 1);
    localparam logic [9:0] ONE_PASS   = 10'(2 * SORT_LANES);

    typedef enum logic [1:0] {
        LOAD_EMPTY,
        LOAD_BUSY,
        LOAD_FULL
    } load_state_t;

    typedef enum logic [1:0] {
        IDLE,
        MERGE,
        WAIT_MAP,
        LAST
    } phase_t;

    typedef enum logic [1:0] {
        MAP_ARMED,
        MAP_CLAIMED,
        MAP_RETURNED
    } map_state_t;

    // ------------------------------------------------------------------------
    // Batch sequencing
    // ------------------------------------------------------------------------

    load_state_t load_state;
    logic        load_pair;
    logic [9:0]  load_size;
    logic        load_batch_pass;
    phase_t      phase;
    map_state_t  map_state;
    logic        read_pair;
    logic [9:0]  batch_size;
    logic        batch_pass;
    logic [7:0]  run_mask;
    logic [9:0]  out_count;
    logic        reading;
    logic        pass_done;
    logic        take_batch;
    logic        start_last;
    logic [9:0]  next_width;

    assign reading    = (phase == MERGE) | (phase == LAST);
    assign pass_done  = reading & (out_count == batch_size);
    assign take_batch = (phase == IDLE) & (load_state == LOAD_FULL);
    assign start_last = (phase == WAIT_MAP) & map_free & (map_state == MAP_ARMED);
    assign next_width = {1'b0, run_mask, 1'b1} + 10'd1;

    // load_open is registered to keep it off the ingress path. It falls with
    // load_begin in the same edge as load_state and rises a cycle late.
    always_ff @(posedge clk) begin
        if (rst) begin
            load_state <= LOAD_EMPTY;
            load_pair  <= 1'b0;
            phase      <= IDLE;
            map_state  <= MAP_ARMED;
            load_open  <= 1'b0;
        end else begin
            load_open <= (load_state == LOAD_EMPTY) & (phase != MERGE) & ~load_begin;
            if (take_batch) begin
                load_state <= LOAD_EMPTY;
            end else if (load_begin) begin
                load_state <= LOAD_BUSY;
            end else if (load_end) begin
                load_state <= LOAD_FULL;
            end

            // the pair not read by the last pass takes the next batch
            if (take_batch & (load_size <= ONE_PASS)) begin
                load_pair <= ~load_pair;
            end else if ((phase == MERGE) & pass_done & ({1'b0, batch_size} <= {next_width, 1'b0})) begin
                load_pair <= read_pair;
            end

            case (phase)
                IDLE: begin
                    if (take_batch & (load_size <= ONE_PASS)) begin
                        phase <= WAIT_MAP;
                    end else if (take_batch) begin
                        phase <= MERGE;
                    end
                end
                MERGE: begin
                    if (pass_done & ({1'b0, batch_size} <= {next_width, 1'b0})) begin
                        phase <= WAIT_MAP;
                    end
                end
                WAIT_MAP: begin
                    if (start_last) begin
                        phase <= LAST;
                    end
                end
                default: begin
                    if (pass_done) begin
                        phase <= IDLE;
                    end
                end
            endcase

            // The map is claimed by a last pass and returned by map_done. The
            // next claim waits for map_free to have been low once since then,
            // so a map_free that is late to fall is not taken as a new grant.
            case (map_state)
                MAP_ARMED: begin
                    if (start_last) begin
                        map_state <= MAP_CLAIMED;
                    end
                end
                MAP_CLAIMED: begin
                    if (map_done) begin
                        map_state <= MAP_RETURNED;
                    end
                end
                default: begin
                    if (~map_free) begin
                        map_state <= MAP_ARMED;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (load_end) begin
            load_size       <= load_count;
            load_batch_pass <= load_pass;
        end
        if (take_batch) begin
            read_pair  <= load_pair;
            batch_size <= load_size;
            batch_pass <= load_batch_pass;
            run_mask   <= FIRST_MASK;
        end else if ((phase == MERGE) & pass_done) begin
            read_pair <= ~read_pair;
            run_mask  <= {run_mask[6:0], 1'b1};
        end
    end

    // ------------------------------------------------------------------------
    // Read scheduling
    // ------------------------------------------------------------------------

    // Stream A walks the first run of every pair of runs and stream B the
    // second. A read goes to the stream with fewer words held or in flight.
    logic [9:0]      pointer_a;
    logic [9:0]      pointer_b;
    logic [FILL-1:0] count_a;
    logic [FILL-1:0] count_b;
    logic            fetch_valid;
    logic            fetch_b;
    logic            fetch_bank;
    logic            fetch_last;
    logic            fetch_solo;
    logic [FILL-1:0] credit_a;
    logic [FILL-1:0] credit_b;
    logic            want_a;
    logic            want_b;
    logic            pick_b;
    logic            read_now;
    logic [9:0]      read_pointer;
    logic            run_tail_a;
    logic            run_tail_b;
    logic            read_last_a;
    logic            read_last_b;
    logic            read_solo_a;
    logic            read_solo_b;
    logic [9:0]      read_next_a;
    logic [9:0]      read_next_b;
    logic            read_last;
    logic            read_solo;
    logic            pass_start;
    logic [9:0]      first_b;
    logic            push_a;
    logic            push_b;

    assign credit_a     = count_a + FILL'(push_a);
    assign credit_b     = count_b + FILL'(push_b);
    assign want_a       = reading & (pointer_a < batch_size) & (credit_a < FILL'(DEPTH));
    assign want_b       = reading & (pointer_b < batch_size) & (credit_b < FILL'(DEPTH));
    assign pick_b       = want_b & (~want_a | (credit_b < credit_a));
    assign read_now     = want_a | want_b;
    assign read_pointer = pick_b ? pointer_b : pointer_a;

    // Each stream forms its own next pointer and flags, and the pick only
    // selects among them, which keeps the compare with batch_size off the
    // pointer adders.
    assign run_tail_a  = (pointer_a[7:0] & run_mask) == run_mask;
    assign read_last_a = run_tail_a | (pointer_a + 10'd1 == batch_size);
    assign read_solo_a = {pointer_a[9:8], pointer_a[7:0] | run_mask} + 10'd1 >= batch_size;
    assign read_next_a = pointer_a + (run_tail_a ? {2'b00, run_mask} + 10'd2 : 10'd1);

    assign run_tail_b  = (pointer_b[7:0] & run_mask) == run_mask;
    assign read_last_b = run_tail_b | (pointer_b + 10'd1 == batch_size);
    assign read_solo_b = {pointer_b[9:8], pointer_b[7:0] | run_mask} + 10'd1 >= batch_size;
    assign read_next_b = pointer_b + (run_tail_b ? {2'b00, run_mask} + 10'd2 : 10'd1);

    assign read_last = pick_b ? read_last_b : read_last_a;
    assign read_solo = pick_b ? read_solo_b : read_solo_a;

    // pass setup
    assign pass_start = take_batch | ((phase == MERGE) & pass_done);
    assign first_b    = take_batch ? 10'(SORT_LANES) : next_width;

    always_ff @(posedge clk) begin
        if (rst) begin
            fetch_valid <= 1'b0;
        end else begin
            fetch_valid <= read_now;
        end
    end

    always_ff @(posedge clk) begin
        if (pass_start) begin
            pointer_a <= 10'd0;
            pointer_b <= first_b;
        end else if (read_now & pick_b) begin
            pointer_b <= read_next_b;
        end else if (read_now) begin
            pointer_a <= read_next_a;
        end
        fetch_b    <= pick_b;
        fetch_bank <= read_pointer[0];
        fetch_last <= read_last;
        fetch_solo <= read_solo;
    end

    // ------------------------------------------------------------------------
    // Sort buffers
    // ------------------------------------------------------------------------

    logic [63:0] bank_data [2][2];
    logic [34:0] fetch_key;
    logic        write_now;
    logic        out_valid;
    logic [34:0] out_key;
    logic [8:0]  out_position;

    assign write_now = out_valid & (phase == MERGE);
    assign fetch_key = bank_data[read_pair][fetch_bank][34:0];

    for (genvar p = 0; p < 2; p++) begin : g_pair
        for (genvar b = 0; b < 2; b++) begin : g_bank
            logic        load_hit;
            logic        merge_hit;
            logic        read_hit;
            logic [7:0]  address;
            logic [34:0] word;

            assign load_hit  = load_wr_en[b] & (load_pair == p[0]);
            assign merge_hit = write_now & (read_pair != p[0]) & (out_position[0] == b[0]);
            assign read_hit  = read_now & (read_pair == p[0]) & (read_pointer[0] == b[0]);
            assign address   = load_hit ? load_wr_row : (merge_hit ? out_position[8:1] : read_pointer[8:1]);

            if (b == 0) begin : g_even
                assign word = load_hit ? load_wr_even : out_key;
            end else begin : g_odd
                assign word = load_hit ? load_wr_odd : out_key;
            end

            emb_sram_256x64 u_sram (
                .clk   (clk),
                .ce    (load_hit | merge_hit | read_hit),
                .we    (load_hit | merge_hit),
                .addr  (address),
                .wdata ({29'd0, word}),
                .rdata (bank_data[p][b])
            );
        end
    end

    // ------------------------------------------------------------------------
    // Head buffers
    // ------------------------------------------------------------------------

    logic [34:0]     key_a  [DEPTH];
    logic            last_a [DEPTH];
    logic            solo_a [DEPTH];
    logic [34:0]     key_b  [DEPTH];
    logic            last_b [DEPTH];
    logic            pop_a;
    logic            pop_b;
    logic [FILL-1:0] slot_a;
    logic [FILL-1:0] slot_b;

    assign push_a = fetch_valid & ~fetch_b;
    assign push_b = fetch_valid & fetch_b;
    assign slot_a = count_a - FILL'(pop_a);
    assign slot_b = count_b - FILL'(pop_b);

    always_ff @(posedge clk) begin
        if (rst) begin
            count_a <= '0;
            count_b <= '0;
        end else begin
            count_a <= slot_a + FILL'(push_a);
            count_b <= slot_b + FILL'(push_b);
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < DEPTH; i++) begin
            if (push_a & (slot_a == FILL'(i))) begin
                key_a[i]  <= fetch_key;
                last_a[i] <= fetch_last;
                solo_a[i] <= fetch_solo;
            end else if (pop_a & (i < DEPTH - 1)) begin
                key_a[i]  <= key_a[(i+1) % DEPTH];
                last_a[i] <= last_a[(i+1) % DEPTH];
                solo_a[i] <= solo_a[(i+1) % DEPTH];
            end
            if (push_b & (slot_b == FILL'(i))) begin
                key_b[i]  <= fetch_key;
                last_b[i] <= fetch_last;
            end else if (pop_b & (i < DEPTH - 1)) begin
                key_b[i]  <= key_b[(i+1) % DEPTH];
                last_b[i] <= last_b[(i+1) % DEPTH];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Merge loop
    // ------------------------------------------------------------------------

    // A pair whose second run is empty is flagged on the words of its first
    // run, so the loop never waits for stream B there.
    logic head_a;
    logic head_b;
    logic solo_now;
    logic a_first;
    logic done_a;
    logic done_b;
    logic pair_over;

    assign head_a   = count_a != '0;
    assign head_b   = count_b != '0;
    assign solo_now = head_a & solo_a[0];
    assign a_first  = key_a[0] <= key_b[0];

    always_comb begin
        pop_a = 1'b0;
        pop_b = 1'b0;
        if (~done_a & (done_b | solo_now)) begin
            pop_a = head_a;
        end else if (done_a) begin
            pop_b = head_b;
        end else if (head_a & head_b) begin
            pop_a = a_first;
            pop_b = ~a_first;
        end
    end

    assign pair_over = (pop_a & last_a[0] & (done_b | solo_now)) | (pop_b & last_b[0] & done_a);

    always_ff @(posedge clk) begin
        if (rst) begin
            done_a    <= 1'b0;
            done_b    <= 1'b0;
            out_valid <= 1'b0;
            out_count <= 10'd0;
        end else begin
            out_valid <= pop_a | pop_b;
            if (pair_over) begin
                done_a <= 1'b0;
                done_b <= 1'b0;
            end else begin
                done_a <= done_a | (pop_a & last_a[0]);
                done_b <= done_b | (pop_b & last_b[0]);
            end
            if (pass_start) begin
                out_count <= 10'd0;
            end else begin
                out_count <= out_count + 10'(pop_a | pop_b);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (pop_a | pop_b) begin
            out_key      <= pop_a ? key_a[0] : key_b[0];
            out_position <= out_count[8:0];
        end
    end

    // ------------------------------------------------------------------------
    // Last-pass stream
    // ------------------------------------------------------------------------

    assign stream_valid = out_valid & (phase == LAST);
    assign stream_key   = out_key;
    assign stream_end   = (phase == LAST) & pass_done;
    assign stream_pass  = batch_pass;

    assign busy = (load_state != LOAD_EMPTY) | (phase != IDLE);

endmodule
