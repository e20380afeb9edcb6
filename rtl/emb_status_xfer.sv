// ----------------------------------------------------------------------------
// emb_status_xfer.sv   four-phase status crossing from core to fabric
// ----------------------------------------------------------------------------

module emb_status_xfer
    import emb_pkg::*;
(
    input  logic                    clk_core,
    input  logic [STATUS_WIDTH-1:0] core_status,

    input  logic                    clk_fabric,
    input  logic                    resetn,
    output logic [STATUS_WIDTH-1:0] fabric_status
);

    localparam logic [2:0] QUIET_LAST = 3'd7;

    logic                    request;
    logic                    request_core;
    logic                    acknowledge;
    logic                    acknowledge_fabric;
    logic [STATUS_WIDTH-1:0] held_status;
    logic [2:0]              quiet_count;

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------

    emb_sync #(
        .WIDTH (1)
    ) u_request_sync (
        .clk      (clk_core),
        .async_in (request),
        .sync_out (request_core)
    );

    // The core side has no reset. A core reset can therefore never cut an
    // acknowledge short and leave the fabric waiting for one that was lost,
    // and the held word only changes on a new request.
    always_ff @(posedge clk_core) begin
        acknowledge <= request_core;
        if (request_core && !acknowledge) begin
            held_status <= core_status;
        end
    end

    // ------------------------------------------------------------------------
    // Fabric side
    // ------------------------------------------------------------------------

    emb_sync #(
        .WIDTH (1)
    ) u_acknowledge_sync (
        .clk      (clk_fabric),
        .async_in (acknowledge),
        .sync_out (acknowledge_fabric)
    );

    // Raise a request only after the acknowledge has been seen low in eight
    // consecutive cycles. A fabric reset can cut short a request that the
    // core has already taken, and that acknowledge then arrives up to about
    // 11 ns later, so the quiet time lets it pass before the next request.
    always_ff @(posedge clk_fabric) begin
        if (!resetn) begin
            request       <= 1'b0;
            quiet_count   <= 3'd0;
            fabric_status <= '0;
        end else if (request) begin
            if (acknowledge_fabric) begin
                request       <= 1'b0;
                fabric_status <= held_status;
            end
        end else if (acknowledge_fabric) begin
            quiet_count <= 3'd0;
        end else if (quiet_count == QUIET_LAST) begin
            request     <= 1'b1;
            quiet_count <= 3'd0;
        end else begin
            quiet_count <= quiet_count + 3'd1;
        end
    end

endmodule
