// ----------------------------------------------------------------------------
// invar_emb.sv   embedding gather and gradient scatter engine
// ----------------------------------------------------------------------------

module invar_emb
    import emb_pkg::*;
#(
    parameter int SORT_LANES = DEFAULT_SORT_LANES
) (
    input  logic         clk_core,
    input  logic         clk_fabric,
    input  logic         rst_core_n,

    input  logic         west_id_valid,
    output logic         west_id_ready,
    input  logic [63:0]  west_id_data,
    input  logic         west_id_last,

    output logic         west_rreq_valid,
    input  logic         west_rreq_ready,
    output logic [39:7]  west_rreq_addr,
    output logic [4:0]   west_rreq_tag,

    input  logic         west_rrsp_valid,
    input  logic [255:0] west_rrsp_data,
    input  logic [6:0]   west_rrsp_tag,

    output logic         west_sadd_valid,
    input  logic         west_sadd_ready,
    output logic [39:6]  west_sadd_addr,
    output logic [511:0] west_sadd_data,

    output logic         east_pool_valid,
    output logic [255:0] east_pool_data,
    output logic         east_pool_last,
    output logic         east_pool_avail,

    input  logic         east_drain_strobe,

    input  logic         east_grad_valid,
    output logic         east_grad_ready,
    input  logic [255:0] east_grad_data,
    input  logic         east_grad_last,

    input  logic         ahb_hresetn,
    input  logic         ahb_hsel,
    input  logic [11:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic         ahb_hreadyout,
    output logic         ahb_hresp,
    output logic [31:0]  ahb_hrdata,

    input  logic         scan_mode,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // ------------------------------------------------------------------------
    // Nets
    // ------------------------------------------------------------------------

    logic                                rst;

    // Handshakes held off in reset
    logic                                west_id_ready_unit;
    logic                                west_rreq_valid_unit;
    logic                                west_sadd_valid_unit;
    logic                                east_pool_valid_unit;
    logic                                east_grad_ready_unit;

    logic                                fabric_enable;
    logic                                core_active;
    logic [STATUS_WIDTH-1:0]             core_status;
    logic [STATUS_WIDTH-1:0]             fabric_status;

    logic [TABLES-1:0]                   desc_valid;
    logic [TABLES*ROW_COUNT_WIDTH-1:0]   desc_rows;
    logic [TABLES*BASE_WIDTH-1:0]        core_desc_row_base;
    logic [TABLES*BASE_WIDTH-1:0]        core_desc_grad_base;

    logic                                id_accept_en;
    logic                                id_last_slot;
    logic                                map_free;
    logic                                batch_open;
    logic                                batch_open_pass;
    logic                                id_dropped;
    logic                                id_framing_error;
    logic                                map_done;
    logic [MAP_COUNT_WIDTH-1:0]          map_count;
    logic [TABLES*MAP_COUNT_WIDTH-1:0]   map_table_start;
    logic                                map_pass;
    logic                                front_busy;

    logic                                map_rd_en;
    logic [MAP_ADDR_WIDTH-1:0]           map_rd_addr;
    logic [MAP_ENTRY_WIDTH-1:0]          map_rd_data;

    logic                                map_go;
    logic                                psum_owner_fwd;
    logic                                psum_owner_bwd_grad;
    logic                                psum_owner_bwd_map;
    logic                                rreq_hold;
    logic                                map_release;
    logic                                drain_done;
    logic                                combine_done;
    logic                                stale_beat;
    logic                                strobe_ignored;
    logic                                grad_framing_error;
    logic                                back_busy;

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // Tied low until the flow stitches the chains.
    assign scan_out = 8'd0;

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    emb_reset_sync u_reset_sync (
        .clk        (clk_core),
        .reset_n_in (rst_core_n),
        .scan_mode  (scan_mode),
        .rst        (rst)
    );

    // ------------------------------------------------------------------------
    // Fabric domain
    // ------------------------------------------------------------------------

    emb_ahb_slave u_ahb_slave (
        .clk            (clk_fabric),
        .resetn         (ahb_hresetn),
        .scan_en        (scan_en),
        .ahb_hsel       (ahb_hsel),
        .ahb_haddr      (ahb_haddr),
        .ahb_htrans     (ahb_htrans),
        .ahb_hwrite     (ahb_hwrite),
        .ahb_hsize      (ahb_hsize),
        .ahb_hwdata     (ahb_hwdata),
        .ahb_hready     (ahb_hready),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hresp      (ahb_hresp),
        .ahb_hrdata     (ahb_hrdata),
        .core_active    (core_active),
        .status         (fabric_status),
        .enable         (fabric_enable),
        .desc_valid     (desc_valid),
        .desc_rows      (desc_rows),
        .desc_row_base  (core_desc_row_base),
        .desc_grad_base (core_desc_grad_base)
    );

    emb_status_xfer u_status_xfer (
        .clk_core      (clk_core),
        .core_status   (core_status),
        .clk_fabric    (clk_fabric),
        .resetn        (ahb_hresetn),
        .fabric_status (fabric_status)
    );

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    emb_control u_control (
        .clk                 (clk_core),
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

    // ------------------------------------------------------------------------
    // Front end
    // ------------------------------------------------------------------------

    emb_front #(
        .SORT_LANES (SORT_LANES)
    ) u_front (
        .clk              (clk_core),
        .rst              (rst),
        .west_id_valid    (west_id_valid),
        .west_id_ready    (west_id_ready_unit),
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

    // ------------------------------------------------------------------------
    // Back end
    // ------------------------------------------------------------------------

    emb_back u_back (
        .clk                 (clk_core),
        .rst                 (rst),
        .west_rreq_valid     (west_rreq_valid_unit),
        .west_rreq_ready     (west_rreq_ready),
        .west_rreq_addr      (west_rreq_addr),
        .west_rreq_tag       (west_rreq_tag),
        .west_rrsp_valid     (west_rrsp_valid),
        .west_rrsp_data      (west_rrsp_data),
        .west_rrsp_tag       (west_rrsp_tag),
        .west_sadd_valid     (west_sadd_valid_unit),
        .west_sadd_ready     (west_sadd_ready),
        .west_sadd_addr      (west_sadd_addr),
        .west_sadd_data      (west_sadd_data),
        .east_pool_valid     (east_pool_valid_unit),
        .east_pool_data      (east_pool_data),
        .east_pool_last      (east_pool_last),
        .east_pool_avail     (east_pool_avail),
        .east_drain_strobe   (east_drain_strobe),
        .east_grad_valid     (east_grad_valid),
        .east_grad_ready     (east_grad_ready_unit),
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
        .core_desc_row_base  (core_desc_row_base),
        .core_desc_grad_base (core_desc_grad_base),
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
    // Port handshakes
    // ------------------------------------------------------------------------

    // The unit registers take the synchronous reset at the next edge, so the
    // reset gates them here to keep every link quiet from the first cycle
    // of reset.
    assign west_id_ready   = west_id_ready_unit & ~rst;
    assign west_rreq_valid = west_rreq_valid_unit & ~rst;
    assign west_sadd_valid = west_sadd_valid_unit & ~rst;
    assign east_pool_valid = east_pool_valid_unit & ~rst;
    assign east_grad_ready = east_grad_ready_unit & ~rst;

endmodule
