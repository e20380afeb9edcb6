// ----------------------------------------------------------------------------
// fakeregfile_128x64.sv   behavioural model of the 128x64 1R1W register file
// ----------------------------------------------------------------------------

// A read and a write of one address at the same edge return the old word.
// Read data is unknown after a cycle without a read.
module fakeregfile_128x64 (
    output logic [63:0] rdata_out,
    input  logic        rclk,
    input  logic        wclk,
    input  logic        ren_in,
    input  logic        wen_in,
    input  logic [6:0]  raddr_in,
    input  logic [6:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in
);

    logic [63:0] memory [0:127];

    always_ff @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    always_ff @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= memory[raddr_in];
        end else begin
            rdata_out <= 'x;
        end
    end

endmodule
