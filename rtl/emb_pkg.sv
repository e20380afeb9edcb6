// ----------------------------------------------------------------------------
// emb_pkg.sv   shared constants of the embedding engine
// ----------------------------------------------------------------------------

package emb_pkg;

    // ------------------------------------------------------------------------
    // Sizing
    // ------------------------------------------------------------------------

    localparam int DEFAULT_SORT_LANES  = 4;

    // ------------------------------------------------------------------------
    // Descriptors
    // ------------------------------------------------------------------------

    localparam int TABLES              = 16;
    localparam int BASE_WIDTH          = 32;
    localparam int ROW_COUNT_WIDTH     = 27;

    // ------------------------------------------------------------------------
    // Dedup map
    // ------------------------------------------------------------------------

    localparam int MAP_ADDR_WIDTH      = 9;
    localparam int MAP_COUNT_WIDTH     = 10;
    localparam int MAP_ENTRY_WIDTH     = 32;

    // ------------------------------------------------------------------------
    // Control and status
    // ------------------------------------------------------------------------

    localparam int PASS_QUEUE_DEPTH    = 4;
    localparam int PASS_POINTER_WIDTH  = 2;
    localparam int RREQ_HOLD_CYCLES    = 1024;
    localparam int RREQ_HOLD_WIDTH     = 10;
    localparam int STATUS_WIDTH        = 64;

endpackage
