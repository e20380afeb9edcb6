// ----------------------------------------------------------------------------
// emb_translation.sv   dedup-map walk, row reads and scatter-add addresses
// ----------------------------------------------------------------------------

module emb_translation (
    input  logic         clk,
    input  logic         rst,

    // batch in the dedup map
    input  logic         map_go,
    input  logic         map_pass,
    input  logic [9:0]   map_count,
    input  logic [159:0] map_table_start,
    input  logic         rreq_hold,
    input  logic [511:0] core_desc_row_base,
    input  logic [511:0] core_desc_grad_base,

    // dedup map reads
    output logic         map_req,
    output logic [8:0]   map_req_addr,
    input  logic         map_grant,
    input  logic         map_entry_valid,
    input  logic [31:0]  map_entry,

    // staging row allocation
    input  logic         alloc_valid,
    input  logic [4:0]   alloc_row,
    output logic         alloc_take,
    output logic [8:0]   alloc_slot,
    output logic [4:0]   alloc_sample,
    output logic         alloc_single,

    // row read requests
    input  logic         rreq_space,
    output logic         rreq_push,
    output logic [32:0]  rreq_addr,
    output logic [4:0]   rreq_tag,

    // combine stream
    output logic         stream_valid,
    output logic         stream_pair,
    output logic [4:0]   stream_sample,
    output logic         stream_first,
    output logic         stream_last,
    output logic [33:0]  stream_addr,
    input  logic         stream_pop,

    output logic         walk_done,
    output logic [9:0]   rows_issued,
    output logic [9:0]   batch_count,
    output logic         busy
);

    // ------------------------------------------------------------------------
    // Batch registers
    // ------------------------------------------------------------------------

    logic [9:0] fetch_index;
    logic [9:0] head_index;
    logic       pass;

    always_ff @(posedge clk) begin
        if (rst) begin
            pass        <= 1'b0;
            batch_count <= 10'd0;
        end else if (map_go) begin
            pass        <= map_pass;
            batch_count <= map_count;
        end
    end

    // ------------------------------------------------------------------------
    // Map fetch and table lookup
    // ------------------------------------------------------------------------

    logic [1:0] inflight;
    logic [2:0] walk_count;
    logic       fetch;
    logic [3:0] fetch_table;
    logic [3:0] table_d1;

    // Table starts rise with the table number, so the last start at or
    // below the index names the table.
    always_comb begin
        fetch_table = 4'd0;
        for (int t = 1; t < 16; t++) begin
            if (map_table_start[10 * t +: 10] <= fetch_index) begin
                fetch_table = 4'(t);
            end
        end
    end

    assign map_req      = (fetch_index < batch_count) && ({1'b0, walk_count} + {2'b00, inflight} < 4'd4);
    assign map_req_addr = fetch_index[8:0];
    assign fetch        = map_req && map_grant;

    always_ff @(posedge clk) begin
        if (rst) begin
            fetch_index <= 10'd0;
            inflight    <= 2'd0;
        end else begin
            if (map_go) begin
                fetch_index <= 10'd0;
            end else if (fetch) begin
                fetch_index <= fetch_index + 10'd1;
            end
            inflight <= inflight + {1'b0, fetch} - {1'b0, map_entry_valid};
        end
    end

    always_ff @(posedge clk) begin
        table_d1 <= fetch_table;
    end

    // ------------------------------------------------------------------------
    // Address forming on arrival
    // ------------------------------------------------------------------------

    logic [31:0] table_base;
    logic [32:0] row_addr;
    logic [33:0] grad_addr;

    // The base is selected a cycle ahead of its map entry and held, so the
    // address add starts from a register and not from the 16-way select
    // of the fabric's descriptor registers.
    always_ff @(posedge clk) begin
        if (pass) begin
            table_base <= core_desc_grad_base[32 * table_d1 +: 32];
        end else begin
            table_base <= core_desc_row_base[32 * table_d1 +: 32];
        end
    end

    assign row_addr  = {table_base, 1'b0} + {7'd0, map_entry[25:0]};
    assign grad_addr = {table_base, 2'b00} + {6'd0, map_entry[25:0], 2'b00};

    // ------------------------------------------------------------------------
    // Walk queue
    // ------------------------------------------------------------------------

    logic        walk_first   [0:3];
    logic [4:0]  walk_sample  [0:3];
    logic [33:0] walk_addr    [0:3];
    logic [1:0]  walk_write;
    logic [1:0]  walk_read;
    logic [1:0]  walk_second;
    logic        head_valid;
    logic        head_last;
    logic        head_done;
    logic        head_first;
    logic        stream_space;
    logic [2:0]  stream_count;

    assign walk_second = walk_read + 2'd1;
    assign head_first  = walk_first[walk_read];
    assign head_last   = (head_index + 10'd1 == batch_count) || walk_first[walk_second];

    // The head waits for its successor, which tells whether it ends its row
    assign head_valid = (walk_count >= 3'd2) || ((walk_count == 3'd1) && (head_index + 10'd1 == batch_count));

    always_comb begin
        rreq_push  = 1'b0;
        alloc_take = 1'b0;
        head_done  = 1'b0;
        if (head_valid && !pass) begin
            if (!head_first) begin
                head_done = 1'b1;
            end else if (alloc_valid && rreq_space && !rreq_hold) begin
                head_done  = 1'b1;
                rreq_push  = 1'b1;
                alloc_take = 1'b1;
            end
        end else if (head_valid && pass) begin
            head_done = stream_space;
        end
    end

    assign alloc_slot   = head_index[8:0];
    assign alloc_sample = walk_sample[walk_read];
    assign alloc_single = head_last;
    assign rreq_addr    = walk_addr[walk_read][32:0];
    assign rreq_tag     = alloc_row;

    always_ff @(posedge clk) begin
        if (map_entry_valid) begin
            walk_first[walk_write]  <= map_entry[31];
            walk_sample[walk_write] <= map_entry[30:26];
            walk_addr[walk_write]   <= pass ? grad_addr : {1'b0, row_addr};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            walk_write  <= 2'd0;
            walk_read   <= 2'd0;
            walk_count  <= 3'd0;
            head_index  <= 10'd0;
            rows_issued <= 10'd0;
        end else begin
            if (map_entry_valid) begin
                walk_write <= walk_write + 2'd1;
            end
            if (head_done) begin
                walk_read  <= walk_read + 2'd1;
                head_index <= head_index + 10'd1;
            end
            walk_count <= walk_count + {2'b00, map_entry_valid} - {2'b00, head_done};
            if (rreq_push) begin
                rows_issued <= rows_issued + 10'd1;
            end
            if (map_go) begin
                head_index  <= 10'd0;
                rows_issued <= 10'd0;
            end
        end
    end

    assign walk_done = (head_index == batch_count);

    // ------------------------------------------------------------------------
    // Combine stream
    // ------------------------------------------------------------------------

    logic        stream_first_q  [0:3];
    logic        stream_last_q   [0:3];
    logic [4:0]  stream_sample_q [0:3];
    logic [33:0] stream_addr_q   [0:3];
    logic [1:0]  stream_write;
    logic [1:0]  stream_read;
    logic        stream_push;

    assign stream_space = (stream_count != 3'd4);
    assign stream_push  = head_done && pass;

    always_ff @(posedge clk) begin
        if (stream_push) begin
            stream_first_q[stream_write]  <= head_first;
            stream_last_q[stream_write]   <= head_last;
            stream_sample_q[stream_write] <= walk_sample[walk_read];
            stream_addr_q[stream_write]   <= walk_addr[walk_read];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            stream_write <= 2'd0;
            stream_read  <= 2'd0;
            stream_count <= 3'd0;
        end else begin
            if (stream_push) begin
                stream_write <= stream_write + 2'd1;
            end
            if (stream_pop) begin
                stream_read <= stream_read + 2'd1;
            end
            stream_count <= stream_count + {2'b00, stream_push} - {2'b00, stream_pop};
        end
    end

    assign stream_valid  = (stream_count != 3'd0);
    assign stream_pair   = (stream_count >= 3'd2);
    assign stream_first  = stream_first_q[stream_read];
    assign stream_last   = stream_last_q[stream_read];
    assign stream_sample = stream_sample_q[stream_read];
    assign stream_addr   = stream_addr_q[stream_read];

    assign busy = !walk_done || stream_valid || (inflight != 2'd0);

endmodule
