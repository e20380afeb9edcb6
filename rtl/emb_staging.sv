// ----------------------------------------------------------------------------
// emb_staging.sv   returned-row staging buffer with tag table
// ----------------------------------------------------------------------------

module emb_staging (
    input  logic         clk,
    input  logic         rst,

    // row allocation by translation
    output logic         alloc_valid,
    output logic [4:0]   alloc_row,
    input  logic         alloc_take,
    input  logic [8:0]   alloc_slot,
    input  logic [4:0]   alloc_sample,
    input  logic         alloc_single,

    // returned beats from the port register
    input  logic         beat_valid,
    input  logic [6:0]   beat_tag,
    input  logic [255:0] beat_data,
    output logic         stale_beat,

    // completed rows to the adder array
    output logic         row_ready,
    output logic [4:0]   row_index,
    output logic [8:0]   row_slot,
    output logic [4:0]   row_sample,
    output logic         row_single,
    input  logic         row_pop,
    input  logic         row_free,
    input  logic [4:0]   row_free_index,

    // beat reads by the adder array
    input  logic         read_en,
    input  logic [4:0]   read_row,
    input  logic [1:0]   read_beat,
    output logic [1:0]   write_busy,
    output logic [255:0] read_data,

    output logic         busy
);

    // ------------------------------------------------------------------------
    // Tag table
    // ------------------------------------------------------------------------

    logic [31:0] in_use;
    logic [31:0] waiting;
    logic [3:0]  received [0:31];
    logic [8:0]  slot     [0:31];
    logic [4:0]  sample   [0:31];
    logic [31:0] single;

    logic [4:0]  beat_row;
    logic [1:0]  beat_number;
    logic        beat_accept;
    logic        row_complete;

    assign beat_row     = beat_tag[6:2];
    assign beat_number  = beat_tag[1:0];
    assign beat_accept  = beat_valid && waiting[beat_row] && !received[beat_row][beat_number];
    assign row_complete = beat_accept && ((received[beat_row] | (4'd1 << beat_number)) == 4'hf);
    assign stale_beat   = beat_valid && !beat_accept;

    // Lowest free row first
    always_comb begin
        alloc_valid = 1'b0;
        alloc_row   = 5'd0;
        for (int r = 31; r >= 0; r--) begin
            if (!in_use[r]) begin
                alloc_valid = 1'b1;
                alloc_row   = 5'(r);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            in_use  <= '0;
            waiting <= '0;
        end else begin
            if (row_free) begin
                in_use[row_free_index] <= 1'b0;
            end
            if (alloc_take) begin
                in_use[alloc_row]  <= 1'b1;
                waiting[alloc_row] <= 1'b1;
            end
            if (row_complete) begin
                waiting[beat_row] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (alloc_take) begin
            received[alloc_row] <= 4'd0;
            slot[alloc_row]     <= alloc_slot;
            sample[alloc_row]   <= alloc_sample;
            single[alloc_row]   <= alloc_single;
        end
        if (beat_accept) begin
            received[beat_row][beat_number] <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Completion queue, in order of each row's fourth beat
    // ------------------------------------------------------------------------

    logic [4:0] done_queue [0:31];
    logic [4:0] done_write;
    logic [4:0] done_read;
    logic [5:0] done_count;

    always_ff @(posedge clk) begin
        if (row_complete) begin
            done_queue[done_write] <= beat_row;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            done_write <= 5'd0;
            done_read  <= 5'd0;
            done_count <= 6'd0;
        end else begin
            if (row_complete) begin
                done_write <= done_write + 5'd1;
            end
            if (row_pop) begin
                done_read <= done_read + 5'd1;
            end
            done_count <= done_count + {5'd0, row_complete} - {5'd0, row_pop};
        end
    end

    assign row_ready  = (done_count != 6'd0);
    assign row_index  = done_queue[done_read];
    assign row_slot   = slot[row_index];
    assign row_sample = sample[row_index];
    assign row_single = single[row_index];

    // ------------------------------------------------------------------------
    // Beat macros, banked on the beat's low bit
    // ------------------------------------------------------------------------

    // Returned beats have no ready, so a beat in the port register blocks a
    // read of its macro even when it turns out stale.
    logic [1:0]   bank_enable;
    logic [1:0]   bank_write;
    logic [5:0]   bank_addr [0:1];
    logic [255:0] bank_data [0:1];

    assign write_busy[0] = beat_valid && !beat_number[0];
    assign write_busy[1] = beat_valid && beat_number[0];

    always_comb begin
        for (int k = 0; k < 2; k++) begin
            bank_write[k]  = beat_accept && (beat_number[0] == k[0]);
            bank_enable[k] = bank_write[k] || (read_en && (read_beat[0] == k[0]));
            bank_addr[k]   = bank_write[k] ? {beat_row, beat_number[1]} : {read_row, read_beat[1]};
        end
    end

    for (genvar k = 0; k < 2; k++) begin : g_bank
        emb_sram_64x256 u_sram (
            .clk        (clk),
            .enable     (bank_enable[k]),
            .write_en   (bank_write[k]),
            .addr       (bank_addr[k]),
            .write_data (beat_data),
            .read_data  (bank_data[k])
        );
    end

    // Each lane pair has its own copy of the bank select, kept apart in
    // synthesis, since one register driving all 256 read-data muxes puts a
    // deep buffer tree ahead of the adders' operand stage.
    for (genvar m = 0; m < 8; m++) begin : g_read_select
        logic read_bank;

        (* keep *)
        always_ff @(posedge clk) begin
            read_bank <= read_beat[0];
        end

        assign read_data[32 * m +: 32] = bank_data[read_bank][32 * m +: 32];
    end

    assign busy = (in_use != '0);

endmodule
