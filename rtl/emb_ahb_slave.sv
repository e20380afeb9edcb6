// ----------------------------------------------------------------------------
// emb_ahb_slave.sv   AHB-Lite register slave on the fabric clock
// ----------------------------------------------------------------------------

module emb_ahb_slave
    import emb_pkg::*;
(
    input  logic                              clk,
    input  logic                              resetn,
    input  logic                              scan_en,

    input  logic                              ahb_hsel,
    input  logic [11:0]                       ahb_haddr,
    input  logic [1:0]                        ahb_htrans,
    input  logic                              ahb_hwrite,
    input  logic [2:0]                        ahb_hsize,
    input  logic [31:0]                       ahb_hwdata,
    input  logic                              ahb_hready,
    output logic                              ahb_hreadyout,
    output logic                              ahb_hresp,
    output logic [31:0]                       ahb_hrdata,

    input  logic                              core_active,
    input  logic [STATUS_WIDTH-1:0]           status,
    output logic                              enable,

    output logic [TABLES-1:0]                 desc_valid,
    output logic [TABLES*ROW_COUNT_WIDTH-1:0] desc_rows,
    output logic [TABLES*BASE_WIDTH-1:0]      desc_row_base,
    output logic [TABLES*BASE_WIDTH-1:0]      desc_grad_base
);

    localparam logic [2:0] SIZE_WORD       = 3'b010;
    localparam logic [3:0] PAGE_CONTROL    = 4'h0;
    localparam logic [3:0] PAGE_DESCRIPTOR = 4'h1;
    localparam logic [5:0] WORD_CTRL       = 6'h00;
    localparam logic [5:0] WORD_STATUS     = 6'h01;
    localparam logic [5:0] WORD_STAT_BATCH = 6'h02;
    localparam logic [5:0] WORD_STAT_ERROR = 6'h03;
    localparam logic [1:0] FIELD_ROW_BASE  = 2'd0;
    localparam logic [1:0] FIELD_GRAD_BASE = 2'd1;
    localparam logic [1:0] FIELD_ROWS      = 2'd2;
    localparam int         TRAIL_CYCLES    = 4;

    logic                       accept;
    logic                       data_phase;
    logic [11:0]                request_addr;
    logic                       request_write;
    logic [2:0]                 request_size;

    logic [3:0]                 request_page;
    logic [3:0]                 request_table;
    logic [1:0]                 request_field;
    logic                       descriptor_field;
    logic                       lock;
    logic                       refuse;
    logic                       write_ok;
    logic                       read_ok;
    logic [31:0]                read_value;

    logic                       active_sync;
    logic                       arm_pending;
    logic [TRAIL_CYCLES-1:0]    enable_trail;
    logic                       enable_trailing;

    logic [BASE_WIDTH-1:0]      selected_row_base;
    logic [BASE_WIDTH-1:0]      selected_grad_base;
    logic [ROW_COUNT_WIDTH-1:0] selected_row_count;
    logic                       selected_valid;

    // ------------------------------------------------------------------------
    // Address phase
    // ------------------------------------------------------------------------

    assign accept = ahb_hsel & ahb_htrans[1] & ahb_hready;

    always_ff @(posedge clk) begin
        if (accept) begin
            request_addr  <= ahb_haddr;
            request_write <= ahb_hwrite;
            request_size  <= ahb_hsize;
        end
    end

    // ------------------------------------------------------------------------
    // Response
    // ------------------------------------------------------------------------

    // Every accepted transfer takes one wait state, so the inputs reach a
    // flop through two gates at most and the response is decided from
    // registers. The pair {hresp, hreadyout} is the state. It reads 01 when
    // open, 00 in the wait state, and 10 then 11 for an ERROR.
    assign data_phase = !ahb_hreadyout & !ahb_hresp;

    always_ff @(posedge clk) begin
        if (!resetn) begin
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
        end else if (ahb_hreadyout) begin
            ahb_hreadyout <= !accept;
            ahb_hresp     <= 1'b0;
        end else if (ahb_hresp) begin
            ahb_hreadyout <= 1'b1;
        end else begin
            ahb_hreadyout <= !refuse;
            ahb_hresp     <= refuse;
        end
    end

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    assign request_page     = request_addr[11:8];
    assign request_table    = request_addr[7:4];
    assign request_field    = request_addr[3:2];
    assign descriptor_field = (request_page == PAGE_DESCRIPTOR) & (request_field != 2'd3);

    assign lock     = enable | active_sync | arm_pending | enable_trailing;
    assign refuse   = (request_size != SIZE_WORD) | (request_addr[1:0] != 2'b00) | (request_write & descriptor_field & lock);
    assign write_ok = data_phase & request_write & !refuse;
    assign read_ok  = data_phase & !request_write & !refuse;

    // ------------------------------------------------------------------------
    // Enable and arming
    // ------------------------------------------------------------------------

    emb_sync #(
        .WIDTH (1)
    ) u_active_sync (
        .clk      (clk),
        .async_in (core_active),
        .sync_out (active_sync)
    );

    always_ff @(posedge clk) begin
        if (!resetn) begin
            enable      <= 1'b0;
            arm_pending <= 1'b0;
        end else if (write_ok && request_addr[11:2] == {PAGE_CONTROL, WORD_CTRL}) begin
            enable      <= ahb_hwdata[0];
            arm_pending <= arm_pending | (ahb_hwdata[0] & !enable);
        end else if (active_sync) begin
            arm_pending <= 1'b0;
        end
    end

    // Hold the lock for four cycles after the enable falls, by a write or by
    // a fabric reset. A core that saw an enable pulse raises its active flag
    // within about 4.5 ns of the pulse's start, and the flag then needs up to
    // three cycles through the synchronizer. The shift register has no reset
    // and empties itself while a reset holds the enable low.
    always_ff @(posedge clk) begin
        if (enable) begin
            enable_trail <= '1;
        end else begin
            enable_trail <= {enable_trail[TRAIL_CYCLES-2:0], 1'b0};
        end
    end

    assign enable_trailing = |enable_trail;

    // ------------------------------------------------------------------------
    // Descriptors
    // ------------------------------------------------------------------------

    // Descriptor words have no reset and are written from hwdata directly,
    // one clock gate a word.
    for (genvar t = 0; t < TABLES; t++) begin : g_table
        logic row_base_write;
        logic grad_base_write;
        logic rows_write;
        logic row_base_clk;
        logic grad_base_clk;
        logic rows_clk;

        logic [BASE_WIDTH-1:0]      row_base;
        logic [BASE_WIDTH-1:0]      grad_base;
        logic [ROW_COUNT_WIDTH-1:0] row_count;
        logic                       row_valid;

        assign row_base_write  = write_ok & descriptor_field & (request_table == t) & (request_field == FIELD_ROW_BASE);
        assign grad_base_write = write_ok & descriptor_field & (request_table == t) & (request_field == FIELD_GRAD_BASE);
        assign rows_write      = write_ok & descriptor_field & (request_table == t) & (request_field == FIELD_ROWS);

        emb_clock_gate u_row_base_gate (
            .clk         (clk),
            .enable      (row_base_write),
            .test_enable (scan_en),
            .gated_clk   (row_base_clk)
        );

        emb_clock_gate u_grad_base_gate (
            .clk         (clk),
            .enable      (grad_base_write),
            .test_enable (scan_en),
            .gated_clk   (grad_base_clk)
        );

        emb_clock_gate u_rows_gate (
            .clk         (clk),
            .enable      (rows_write),
            .test_enable (scan_en),
            .gated_clk   (rows_clk)
        );

        always_ff @(posedge row_base_clk) begin
            row_base <= ahb_hwdata;
        end

        always_ff @(posedge grad_base_clk) begin
            grad_base <= ahb_hwdata;
        end

        always_ff @(posedge rows_clk) begin
            row_count <= ahb_hwdata[ROW_COUNT_WIDTH-1:0];
            row_valid <= ahb_hwdata[31];
        end

        assign desc_row_base[BASE_WIDTH*t +: BASE_WIDTH]       = row_base;
        assign desc_grad_base[BASE_WIDTH*t +: BASE_WIDTH]      = grad_base;
        assign desc_rows[ROW_COUNT_WIDTH*t +: ROW_COUNT_WIDTH] = row_count;
        assign desc_valid[t]                                   = row_valid;
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    assign selected_row_base  = desc_row_base[BASE_WIDTH*request_table +: BASE_WIDTH];
    assign selected_grad_base = desc_grad_base[BASE_WIDTH*request_table +: BASE_WIDTH];
    assign selected_row_count = desc_rows[ROW_COUNT_WIDTH*request_table +: ROW_COUNT_WIDTH];
    assign selected_valid     = desc_valid[request_table];

    always_comb begin
        read_value = 32'd0;
        if (request_page == PAGE_DESCRIPTOR) begin
            case (request_field)
                FIELD_ROW_BASE:  read_value = selected_row_base;
                FIELD_GRAD_BASE: read_value = selected_grad_base;
                FIELD_ROWS:      read_value = {selected_valid, 4'd0, selected_row_count};
                default:         read_value = 32'd0;
            endcase
        end else if (request_page == PAGE_CONTROL) begin
            case (request_addr[7:2])
                WORD_CTRL:       read_value = {31'd0, enable};
                WORD_STATUS:     read_value = {29'd0, lock, active_sync, enable};
                WORD_STAT_BATCH: read_value = status[31:0];
                WORD_STAT_ERROR: read_value = status[63:32];
                default:         read_value = 32'd0;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (!resetn) begin
            ahb_hrdata <= 32'd0;
        end else if (read_ok) begin
            ahb_hrdata <= read_value;
        end else begin
            ahb_hrdata <= 32'd0;
        end
    end

endmodule
