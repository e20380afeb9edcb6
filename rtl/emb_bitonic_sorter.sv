// ----------------------------------------------------------------------------
// emb_bitonic_sorter.sv   bitonic network writing sorted runs
// ----------------------------------------------------------------------------

module emb_bitonic_sorter #(
    parameter int SORT_LANES = 8
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        in_valid,
    input  logic        in_keep,
    input  logic [34:0] in_key,
    input  logic        in_end,
    input  logic        in_pass,
    output logic        in_ready,

    input  logic        load_open,
    output logic        load_begin,
    output logic [1:0]  load_wr_en,
    output logic [7:0]  load_wr_row,
    output logic [34:0] load_wr_even,
    output logic [34:0] load_wr_odd,
    output logic        load_end,
    output logic [9:0]  load_count,
    output logic        load_pass,

    output logic        busy
);

    localparam int          LANES  = SORT_LANES;
    localparam int          LEVELS = $clog2(LANES);
    localparam int          STAGES = LEVELS * (LEVELS + 1) / 2 - 1;
    localparam int          COUNT  = LEVELS + 1;
    localparam logic [34:0] PAD    = '1;

    // Lane paired with a lane in one registered layer. The first layer of
    // pairs is done while the group is collected, so it is not listed.
    function automatic int partner(input int stage, input int lane);
        int index;
        index = 0;
        for (int k = 2; k <= LEVELS; k++) begin
            for (int j = k - 1; j >= 0; j--) begin
                if (index == stage) begin
                    if (j == k - 1) begin
                        return lane ^ ((1 << k) - 1);
                    end
                    return lane ^ (1 << j);
                end
                index++;
            end
        end
        return lane;
    endfunction

    // ------------------------------------------------------------------------
    // Group collection
    // ------------------------------------------------------------------------

    logic [34:0]       collect [LANES];
    logic [COUNT-1:0]  count;
    logic [COUNT-1:0]  count_base;
    logic              end_pending;
    logic              group_pass;
    logic              batch_active;
    logic [LEVELS-2:0] spacing;
    logic              full;
    logic              launch;
    logic              take;
    logic              arrive;
    logic              pair_up;
    logic              swap_in;

    assign full       = count == COUNT'(LANES);
    assign launch     = (full | end_pending) & (spacing == '0) & (batch_active | load_open);
    assign in_ready   = ~(full | end_pending) | launch;
    assign take       = in_valid & in_ready;
    assign arrive     = take & in_keep;
    assign count_base = launch ? '0 : count;
    assign pair_up    = count_base[0];
    assign swap_in    = in_key < collect[LANES-2];
    assign load_begin = launch & ~batch_active;

    // A key at an even count waits in lane LANES-2, which is free until the
    // group's last pair. The next key pairs with it, the pair is ordered on the
    // way in, and the group shifts up two lanes. An odd tail thus meets the
    // network as a pair with PAD.
    always_ff @(posedge clk) begin
        if (rst) begin
            for (int i = 0; i < LANES; i++) begin
                collect[i] <= PAD;
            end
        end else if (arrive & pair_up) begin
            collect[0] <= swap_in ? in_key : collect[LANES-2];
            collect[1] <= swap_in ? collect[LANES-2] : in_key;
            for (int i = 2; i < LANES; i++) begin
                collect[i] <= collect[i-2];
            end
        end else if (arrive) begin
            for (int i = 0; i < LANES; i++) begin
                if (i == LANES - 2) begin
                    collect[i] <= in_key;
                end else if (launch) begin
                    collect[i] <= PAD;
                end
            end
        end else if (launch) begin
            for (int i = 0; i < LANES; i++) begin
                collect[i] <= PAD;
            end
        end
    end

    // Launches are at least LANES/2 cycles apart, the time the last stage
    // needs to write out one group.
    always_ff @(posedge clk) begin
        if (rst) begin
            count        <= '0;
            end_pending  <= 1'b0;
            batch_active <= 1'b0;
            spacing      <= '0;
        end else begin
            count       <= count_base + COUNT'(arrive);
            end_pending <= (end_pending & ~launch) | (take & in_end);
            if (launch) begin
                batch_active <= ~end_pending;
                spacing      <= (LEVELS-1)'(LANES / 2 - 1);
            end else if (spacing != '0) begin
                spacing <= spacing - 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            group_pass <= in_pass;
        end
    end

    // ------------------------------------------------------------------------
    // Compare-exchange layers
    // ------------------------------------------------------------------------

    logic [34:0] layer_in  [STAGES][LANES];
    logic [34:0] layer_out [STAGES][LANES];

    for (genvar i = 0; i < LANES; i++) begin : g_input
        assign layer_in[0][i] = collect[i];
    end

    for (genvar s = 0; s < STAGES; s++) begin : g_layer
        for (genvar i = 0; i < LANES; i++) begin : g_lane
            localparam int P = partner(s, i);
            if (i < P) begin : g_pair
                logic swap;
                assign swap            = layer_in[s][i] > layer_in[s][P];
                assign layer_out[s][i] = swap ? layer_in[s][P] : layer_in[s][i];
                assign layer_out[s][P] = swap ? layer_in[s][i] : layer_in[s][P];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stage registers
    // ------------------------------------------------------------------------

    logic [34:0]      stage_key   [STAGES-1][LANES];
    logic             stage_valid [STAGES-1];
    logic [COUNT-1:0] stage_count [STAGES-1];
    logic             stage_end   [STAGES-1];
    logic             stage_pass  [STAGES-1];

    for (genvar s = 0; s < STAGES - 1; s++) begin : g_stage
        logic             step_in;
        logic [COUNT-1:0] count_in;
        logic             end_in;
        logic             pass_in;

        if (s == 0) begin : g_first
            assign step_in  = launch;
            assign count_in = count;
            assign end_in   = end_pending;
            assign pass_in  = group_pass;
        end else begin : g_next
            assign step_in  = stage_valid[s-1];
            assign count_in = stage_count[s-1];
            assign end_in   = stage_end[s-1];
            assign pass_in  = stage_pass[s-1];
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                stage_valid[s] <= 1'b0;
            end else begin
                stage_valid[s] <= step_in;
            end
        end

        always_ff @(posedge clk) begin
            if (step_in) begin
                stage_count[s] <= count_in;
                stage_end[s]   <= end_in;
                stage_pass[s]  <= pass_in;
                for (int i = 0; i < LANES; i++) begin
                    stage_key[s][i] <= layer_out[s][i];
                end
            end
        end

        for (genvar i = 0; i < LANES; i++) begin : g_feed
            assign layer_in[s+1][i] = stage_key[s][i];
        end
    end

    // ------------------------------------------------------------------------
    // Sort buffer writes
    // ------------------------------------------------------------------------

    // last layer into the write-out register
    logic [34:0]      write_key [LANES];
    logic [COUNT-1:0] write_count;
    logic             write_end;
    logic             write_pass;
    logic [9:0]       load_pointer;
    logic [COUNT-1:0] write_step;
    logic             write_in;

    assign write_in   = stage_valid[STAGES-2];
    assign write_step = (write_count > COUNT'(2)) ? COUNT'(2) : write_count;

    assign load_wr_en[0] = write_count != '0;
    assign load_wr_en[1] = write_count > COUNT'(1);
    assign load_wr_row   = load_pointer[8:1];
    assign load_wr_even  = write_key[0];
    assign load_wr_odd   = write_key[1];
    assign load_end      = write_end & (write_count <= COUNT'(2));
    assign load_count    = load_pointer + 10'(write_count);
    assign load_pass     = write_pass;

    always_ff @(posedge clk) begin
        if (rst) begin
            write_count  <= '0;
            write_end    <= 1'b0;
            load_pointer <= 10'd0;
        end else begin
            load_pointer <= load_end ? 10'd0 : load_pointer + 10'(write_step);
            if (write_in) begin
                write_count <= stage_count[STAGES-2];
                write_end   <= stage_end[STAGES-2];
            end else begin
                write_count <= write_count - write_step;
                write_end   <= write_end & ~load_end;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (write_in) begin
            write_pass <= stage_pass[STAGES-2];
            for (int i = 0; i < LANES; i++) begin
                write_key[i] <= layer_out[STAGES-1][i];
            end
        end else if (write_count != '0) begin
            for (int i = 0; i < LANES - 2; i++) begin
                write_key[i] <= write_key[i+2];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Activity
    // ------------------------------------------------------------------------

    logic stages_busy;

    always_comb begin
        stages_busy = 1'b0;
        for (int s = 0; s < STAGES - 1; s++) begin
            stages_busy = stages_busy | stage_valid[s];
        end
    end

    assign busy = (count != '0) | end_pending | batch_active | stages_busy | (write_count != '0) | write_end;

endmodule
