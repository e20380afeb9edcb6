// ----------------------------------------------------------------------------
// emb_reset_sync.sv   core reset release synchronizer with scan bypass
// ----------------------------------------------------------------------------

module emb_reset_sync (
    input  logic clk,
    input  logic reset_n_in,
    input  logic scan_mode,
    output logic rst
);

    logic release_stage1;
    logic release_stage2;

    // Release stages
    // These flops carry no reset of their own, so the reset is also taken
    // two cycles after the port falls and the clock must run during reset.
    always_ff @(posedge clk) begin
        release_stage1 <= reset_n_in;
        release_stage2 <= release_stage1;
    end

    // Scan bypass
    assign rst = scan_mode ? !reset_n_in : !release_stage2;

endmodule
