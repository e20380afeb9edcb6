#!/usr/bin/env bash
# ------------------------------------------------------------------
# four_state_sim.sh   RTL control outputs known after reset (Icarus)
# ------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

WORK=${FOUR_STATE_WORK:-build/invar_emb/four_state}
RESET_CYCLES=20
mkdir -p "$WORK"

# --no-reset holds both resets inactive from time zero, a bad input on
# which the run must fail.
if [ "${1:-}" = "--no-reset" ]; then
    RESET_CYCLES=0
fi

# ------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------

cat > "$WORK/four_state_tb.sv" <<EOF
\`timescale 1ps/1ps
module four_state_tb;
  localparam int RESET_CYCLES = $RESET_CYCLES;
  localparam int CHECK_CYCLES = 400;

  logic         clk_core = 1'b0;
  logic         clk_fabric = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         ahb_hresetn = 1'b1;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;

  wire          west_id_ready, west_rreq_valid, west_sadd_valid, east_pool_valid;
  wire          east_pool_last, east_pool_avail, east_grad_ready;
  wire          ahb_hreadyout, ahb_hresp;
  wire  [7:0]   scan_out;
  wire  [39:7]  west_rreq_addr;
  wire  [4:0]   west_rreq_tag;
  wire  [39:6]  west_sadd_addr;
  wire  [511:0] west_sadd_data;
  wire  [255:0] east_pool_data;
  wire  [31:0]  ahb_hrdata;

  invar_emb dut (
    .clk_core          (clk_core),
    .clk_fabric        (clk_fabric),
    .rst_core_n        (rst_core_n),
    .west_id_valid     (1'b0),
    .west_id_ready     (west_id_ready),
    .west_id_data      (64'd0),
    .west_id_last      (1'b0),
    .west_rreq_valid   (west_rreq_valid),
    .west_rreq_ready   (1'b1),
    .west_rreq_addr    (west_rreq_addr),
    .west_rreq_tag     (west_rreq_tag),
    .west_rrsp_valid   (1'b0),
    .west_rrsp_data    (256'd0),
    .west_rrsp_tag     (7'd0),
    .west_sadd_valid   (west_sadd_valid),
    .west_sadd_ready   (1'b1),
    .west_sadd_addr    (west_sadd_addr),
    .west_sadd_data    (west_sadd_data),
    .east_pool_valid   (east_pool_valid),
    .east_pool_data    (east_pool_data),
    .east_pool_last    (east_pool_last),
    .east_pool_avail   (east_pool_avail),
    .east_drain_strobe (1'b0),
    .east_grad_valid   (1'b0),
    .east_grad_ready   (east_grad_ready),
    .east_grad_data    (256'd0),
    .east_grad_last    (1'b0),
    .ahb_hresetn       (ahb_hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hreadyout),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out)
  );

  always #556  clk_core   = ~clk_core;
  always #1250 clk_fabric = ~clk_fabric;

  int errors = 0;
  bit checking = 1'b0;

  task automatic check(string name, logic [7:0] value);
    if (checking && ^value === 1'bx) begin
      errors++;
      if (errors <= 20) \$display("%0t ps  %s is %b", \$time, name, value);
    end
  endtask

  always @(negedge clk_core) begin
    check("west_id_ready",   west_id_ready);
    check("west_rreq_valid", west_rreq_valid);
    check("west_sadd_valid", west_sadd_valid);
    check("east_pool_valid", east_pool_valid);
    check("east_pool_last",  east_pool_last);
    check("east_pool_avail", east_pool_avail);
    check("east_grad_ready", east_grad_ready);
    check("scan_out",        scan_out);
  end

  always @(negedge clk_fabric) begin
    check("ahb_hreadyout", ahb_hreadyout);
    check("ahb_hresp",     ahb_hresp);
  end

  // Waits out wait states, at most 16 cycles
  task automatic ahb_wait();
    int cycles = 0;
    do begin
      @(posedge clk_fabric);
      cycles++;
    end while (ahb_hreadyout !== 1'b1 && cycles < 16);
  endtask

  // One AHB transfer, address phase then data phase
  task automatic ahb_transfer(logic write, logic [11:0] address, logic [31:0] data);
    @(negedge clk_fabric);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr  = address;
    ahb_wait();
    @(negedge clk_fabric);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    ahb_wait();
  endtask

  initial begin
    if (RESET_CYCLES > 0) begin
      rst_core_n  = 1'b0;
      ahb_hresetn = 1'b0;
      repeat (RESET_CYCLES) @(posedge clk_core);
      @(posedge clk_fabric);
      #100 ahb_hresetn = 1'b1;
      @(negedge clk_core);
      rst_core_n = 1'b1;
    end else begin
      repeat (RESET_CYCLES + 4) @(posedge clk_core);
    end
    checking = 1'b1;

    // Enable, then a status read, then idle
    ahb_transfer(1'b1, 12'h000, 32'h1);
    ahb_transfer(1'b0, 12'h004, 32'h0);
    repeat (CHECK_CYCLES) @(posedge clk_core);

    \$display("FOUR_STATE checked %0d core cycles after reset, %0d unknown control outputs", CHECK_CYCLES, errors);
    \$finish;
  end
endmodule
EOF

# ------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
iverilog -g2012 -o "$WORK/four_state.vvp" -s four_state_tb \
    $rtl tb/macros/*.sv tb/cells/*.sv "$WORK/four_state_tb.sv" 2> "$WORK/iverilog.log"
status=$?
grep -v 'sorry: constant selects' "$WORK/iverilog.log"
if [ $status -ne 0 ]; then
    echo "FAIL four_state_sim: Icarus build failed"
    exit 1
fi

timeout 600 vvp -n "$WORK/four_state.vvp" | tee "$WORK/four_state.log"
result=$(grep '^FOUR_STATE ' "$WORK/four_state.log")
if [ -z "$result" ]; then
    echo "FAIL four_state_sim: the run ended without its summary"
    exit 1
fi
if ! grep -q ', 0 unknown control outputs' <<< "$result"; then
    echo "FAIL four_state_sim: control outputs unknown after reset"
    exit 1
fi
echo "PASS four_state_sim"
