// ----------------------------------------------------------------------------
// emb_id_ingress.sv   west ID link, range check and batch framing
// ----------------------------------------------------------------------------

module emb_id_ingress (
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

    output logic             batch_open,
    output logic             batch_open_pass,
    output logic             id_dropped,
    output logic             id_framing_error,

    output logic             sort_valid,
    output logic             sort_keep,
    output logic [34:0]      sort_key,
    output logic             sort_end,
    output logic             sort_pass,
    input  logic             sort_ready,

    output logic             busy
);

    // ------------------------------------------------------------------------
    // Skid buffer
    // ------------------------------------------------------------------------

    // word: last, pass, sample, table, row
    localparam int WORD = 43;

    logic [WORD-1:0] port_word;
    logic            accept;
    logic            main_valid;
    logic [WORD-1:0] main_word;
    logic            skid_valid;
    logic [WORD-1:0] skid_word;
    logic            main_pop;
    logic            main_free;
    logic            skid_may_fill;

    assign port_word = {west_id_last, west_id_data[63], west_id_data[40:0]};
    assign accept    = west_id_valid & west_id_ready;
    assign main_free = ~main_valid | main_pop;

    // Ready is computed as if every ready cycle brings a word, so the valid
    // input reaches no more than the two occupancy flops.
    assign skid_may_fill = ~main_free & (skid_valid | west_id_ready);

    // ------------------------------------------------------------------------
    // Port framing and batch count
    // ------------------------------------------------------------------------

    // A batch is counted from the transfer of its first ID. Ready falls at
    // that transfer when it takes the last free place in the pass queue,
    // because control sees the new batch only a cycle later.
    logic [8:0] port_count;
    logic       port_first;
    logic       first_taken;
    logic       queue_filling;

    assign port_first    = port_count == 9'd0;
    assign first_taken   = accept & port_first;
    assign queue_filling = (first_taken | batch_open) & id_last_slot;

    always_ff @(posedge clk) begin
        if (rst) begin
            port_count      <= 9'd0;
            batch_open      <= 1'b0;
        end else begin
            batch_open      <= first_taken;
            if (accept & (west_id_last | (port_count == 9'd511))) begin
                port_count <= 9'd0;
            end else if (accept) begin
                port_count <= port_count + 9'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (first_taken) begin
            batch_open_pass <= west_id_data[63];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            main_valid    <= 1'b0;
            skid_valid    <= 1'b0;
            west_id_ready <= 1'b0;
        end else begin
            west_id_ready <= id_accept_en & ~skid_may_fill & ~queue_filling;
            if (main_free) begin
                main_valid <= skid_valid | accept;
                skid_valid <= 1'b0;
            end else if (accept) begin
                skid_valid <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (main_free) begin
            main_word <= skid_valid ? skid_word : port_word;
        end
        if (~skid_valid) begin
            skid_word <= port_word;
        end
    end

    // ------------------------------------------------------------------------
    // Framing and row-count select
    // ------------------------------------------------------------------------

    logic [3:0]  main_table;
    logic        main_pass;
    logic        main_last;
    logic [8:0]  id_count;
    logic        in_batch;
    logic        batch_pass;
    logic        first_id;
    logic        end_id;
    logic        advance;
    logic        select_valid;
    logic [34:0] select_key;
    logic [26:0] select_row;
    logic        select_row_ok;
    logic [26:0] select_rows;
    logic        select_end;
    logic        select_pass;

    assign main_table = main_word[35:32];
    assign main_pass  = main_word[41];
    assign main_last  = main_word[42];

    assign first_id = ~in_batch;
    assign end_id   = main_last | (id_count == 9'd511);

    // The select and check registers move together whenever the check
    // register is free.
    assign advance  = ~sort_valid | sort_ready;
    assign main_pop = main_valid & advance;

    always_ff @(posedge clk) begin
        if (rst) begin
            in_batch         <= 1'b0;
            id_count         <= 9'd0;
            select_valid     <= 1'b0;
            id_framing_error <= 1'b0;
        end else begin
            id_framing_error <= main_pop & (id_count == 9'd511) & ~main_last;
            if (advance) begin
                select_valid <= main_pop;
            end
            if (main_pop) begin
                in_batch <= ~end_id;
                id_count <= end_id ? 9'd0 : id_count + 9'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (main_pop) begin
            select_key    <= {main_table, main_word[25:0], main_word[40:36]};
            select_row    <= main_word[26:0];
            select_row_ok <= desc_valid[main_table] & (main_word[31:26] == 6'd0);
            select_rows   <= desc_rows[27*main_table +: 27];
            select_end    <= end_id;
            select_pass   <= first_id ? main_pass : batch_pass;
            batch_pass    <= first_id ? main_pass : batch_pass;
        end
    end

    // ------------------------------------------------------------------------
    // Range check
    // ------------------------------------------------------------------------

    logic in_range;

    assign in_range = select_row_ok & (select_row < select_rows);

    always_ff @(posedge clk) begin
        if (rst) begin
            sort_valid <= 1'b0;
            id_dropped <= 1'b0;
        end else begin
            id_dropped <= advance & select_valid & ~in_range;
            if (advance) begin
                sort_valid <= select_valid & (in_range | select_end);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (advance & select_valid) begin
            sort_keep <= in_range;
            sort_key  <= select_key;
            sort_end  <= select_end;
            sort_pass <= select_pass;
        end
    end

    assign busy = main_valid | skid_valid | select_valid | sort_valid | in_batch;

endmodule
