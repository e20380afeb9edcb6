// ----------------------------------------------------------------------------
// emb_dedup_map.sv   dedup map banks with write and read ports
// ----------------------------------------------------------------------------

module emb_dedup_map (
    input  logic        clk,

    input  logic        wr_en,
    input  logic [8:0]  wr_addr,
    input  logic [31:0] wr_data,

    input  logic        map_rd_en,
    input  logic [8:0]  map_rd_addr,
    output logic [31:0] map_rd_data
);

    logic [31:0] bank_data [2];
    logic        read_bank;

    // banks on the entry LSB
    for (genvar b = 0; b < 2; b++) begin : g_bank
        logic write_hit;
        logic read_hit;

        assign write_hit = wr_en & (wr_addr[0] == b[0]);
        assign read_hit  = map_rd_en & (map_rd_addr[0] == b[0]);

        emb_sram_256x32 u_sram (
            .clk   (clk),
            .ce    (write_hit | read_hit),
            .we    (write_hit),
            .addr  (write_hit ? wr_addr[8:1] : map_rd_addr[8:1]),
            .wdata (wr_data),
            .rdata (bank_data[b])
        );
    end

    always_ff @(posedge clk) begin
        if (map_rd_en) begin
            read_bank <= map_rd_addr[0];
        end
    end

    assign map_rd_data = bank_data[read_bank];

endmodule
