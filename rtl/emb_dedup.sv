// ----------------------------------------------------------------------------
// emb_dedup.sv   unique-row flags, map writes and table starts
// ----------------------------------------------------------------------------

module emb_dedup (
    input  logic             clk,
    input  logic             rst,

    input  logic             stream_valid,
    input  logic [34:0]      stream_key,
    input  logic             stream_end,
    input  logic             stream_pass,

    output logic             map_wr_en,
    output logic [8:0]       map_wr_addr,
    output logic [31:0]      map_wr_data,

    output logic             map_done,
    output logic [9:0]       map_count,
    output logic [16*10-1:0] map_table_start,
    output logic             map_pass,

    output logic             busy
);

    // ------------------------------------------------------------------------
    // Entry forming
    // ------------------------------------------------------------------------

    logic [9:0]  position;
    logic [29:0] previous;
    logic        have_previous;
    logic        unique_row;
    logic [3:0]  stream_table;

    assign stream_table = stream_key[34:31];
    assign unique_row   = ~have_previous | (stream_key[34:5] != previous);

    always_ff @(posedge clk) begin
        if (rst) begin
            map_wr_en <= 1'b0;
        end else begin
            map_wr_en <= stream_valid;
        end
    end

    // entry: unique-row flag, sample, row
    always_ff @(posedge clk) begin
        if (stream_valid) begin
            map_wr_addr <= position[8:0];
            map_wr_data <= {unique_row, stream_key[4:0], stream_key[30:5]};
            previous    <= stream_key[34:5];
        end
    end

    // ------------------------------------------------------------------------
    // Table starts and batch close
    // ------------------------------------------------------------------------

    // Keys arrive in table order, so every entry moves the start of each
    // higher table to just past itself.
    logic [9:0] start_work [1:15];
    logic [9:0] start_held [1:15];
    logic       closing;
    logic       closing_pass;

    always_ff @(posedge clk) begin
        if (rst) begin
            position      <= 10'd0;
            have_previous <= 1'b0;
            closing       <= 1'b0;
            map_done      <= 1'b0;
            map_count     <= 10'd0;
            map_pass      <= 1'b0;
            for (int t = 1; t < 16; t++) begin
                start_work[t] <= 10'd0;
                start_held[t] <= 10'd0;
            end
        end else begin
            closing  <= stream_end;
            map_done <= closing;
            if (closing) begin
                position      <= 10'd0;
                have_previous <= 1'b0;
                map_count     <= position;
                map_pass      <= closing_pass;
                for (int t = 1; t < 16; t++) begin
                    start_work[t] <= 10'd0;
                    start_held[t] <= start_work[t];
                end
            end else if (stream_valid) begin
                position      <= position + 10'd1;
                have_previous <= 1'b1;
                for (int t = 1; t < 16; t++) begin
                    if (stream_table < 4'(t)) begin
                        start_work[t] <= position + 10'd1;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (stream_end) begin
            closing_pass <= stream_pass;
        end
    end

    assign map_table_start[9:0] = 10'd0;

    for (genvar t = 1; t < 16; t++) begin : g_start
        assign map_table_start[10*t +: 10] = start_held[t];
    end

    assign busy = have_previous | closing;

endmodule
