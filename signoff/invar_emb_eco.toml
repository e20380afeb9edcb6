# ------------------------------------------------------------------
# invar_emb_eco.toml   sign-off of release 1.1, the status-register ECO
# ------------------------------------------------------------------

include  = "signoff/invar_emb.limits.toml"
design   = "eco/design.json"
patience = 4

[files]
synth = "build/invar_emb_eco/1_synth.v"
odb   = "build/invar_emb_eco/8_final.odb"
gds   = "build/invar_emb_eco/8_final.gds"

# ------------------------------------------------------------------
# Frozen design
# ------------------------------------------------------------------

# Release 1.0's routed database is the start. Its ports, pins, outline
# and every placed cell stay, and so do the M8 and M9 straps of the grid.
[frozen]
start  = "build/invar_emb/8_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["M8", "M9"]
reason = "release 1.1 adds two status registers to the signed-off release 1.0 by a functional ECO on its routed database; the cells excepted are the old read-data logic of ahb_hrdata, which the patch leaves without loads and sweeps (reports/2_patch.txt of the ECO)"

# Swept read-data cells
except = ['place4345', 'place4346', 'place4347', 'place4348', 'place4349',
          'place4350', 'place4351', 'place4352', 'place4353', 'place4354',
          'place4448', 'place4449', 'place4450', 'place4451', 'place4452',
          'place4453', 'place4454', 'place4455', 'place4456', 'place4457',
          'place4458', 'place4459', 'place4460', 'place4461', 'place4462',
          'place4463', 'place4464', 'place4465', 'place4466', 'place4591',
          'place4943', 'u_ahb_slave.ahb_hrdata\[0\]_reg_D_58',
          'u_ahb_slave.ahb_hrdata\[0\]_reg_D_63',
          'u_ahb_slave.ahb_hrdata\[0\]_reg_D_7',
          'u_ahb_slave.ahb_hrdata\[0\]_reg_D_8',
          'u_ahb_slave.ahb_hrdata\[0\]_reg_D_85',
          'u_ahb_slave.ahb_hrdata\[0\]_reg_D_9',
          'u_ahb_slave.ahb_hrdata\[10\]_reg_D_1',
          'u_ahb_slave.ahb_hrdata\[10\]_reg_D_8',
          'u_ahb_slave.ahb_hrdata\[10\]_reg_D_9',
          'u_ahb_slave.ahb_hrdata\[11\]_reg_D_20',
          'u_ahb_slave.ahb_hrdata\[11\]_reg_D_21',
          'u_ahb_slave.ahb_hrdata\[11\]_reg_D_80',
          'u_ahb_slave.ahb_hrdata\[12\]_reg_D_20',
          'u_ahb_slave.ahb_hrdata\[12\]_reg_D_21',
          'u_ahb_slave.ahb_hrdata\[12\]_reg_D_80',
          'u_ahb_slave.ahb_hrdata\[13\]_reg_D_20',
          'u_ahb_slave.ahb_hrdata\[13\]_reg_D_21',
          'u_ahb_slave.ahb_hrdata\[13\]_reg_D_82',
          'u_ahb_slave.ahb_hrdata\[14\]_reg_D_20',
          'u_ahb_slave.ahb_hrdata\[14\]_reg_D_21',
          'u_ahb_slave.ahb_hrdata\[14\]_reg_D_80',
          'u_ahb_slave.ahb_hrdata\[15\]_reg_D_1',
          'u_ahb_slave.ahb_hrdata\[15\]_reg_D_21',
          'u_ahb_slave.ahb_hrdata\[15\]_reg_D_22',
          'u_ahb_slave.ahb_hrdata\[16\]_reg_D_1',
          'u_ahb_slave.ahb_hrdata\[16\]_reg_D_21',
          'u_ahb_slave.ahb_hrdata\[16\]_reg_D_22',
          'u_ahb_slave.ahb_hrdata\[17\]_reg_D_1',
          'u_ahb_slave.ahb_hrdata\[17\]_reg_D_21',
          'u_ahb_slave.ahb_hrdata\[17\]_reg_D_22',
          'u_ahb_slave.ahb_hrdata\[18\]_reg_D_1',
          'u_ahb_slave.ahb_hrdata\[18\]_reg_D_21',
          'u_ahb_slave.ahb_hrdata\[18\]_reg_D_22',
          'u_ahb_slave.ahb_hrdata\[19\]_reg_D_1',
          'u_ahb_slave.ahb_hrdata\[19\]_reg_D_22',
          'u_ahb_slave.ahb_hrdata\[19\]_reg_D_23',
          'u_ahb_slave.ahb_hrdata\[1\]_reg_D_18',
          'u_ahb_slave.ahb_hrdata\[1\]_reg_D_21',
          'u_ahb_slave.ahb_hrdata\[1\]_reg_D_22',
          'u_ahb_slave.ahb_hrdata\[1\]_reg_D_81',
          'u_ahb_slave.ahb_hrdata\[1\]_reg_D_84',
          'u_ahb_slave.ahb_hrdata\[20\]_reg_D_20',
          'u_ahb_slave.ahb_hrdata\[20\]_reg_D_21',
          'u_ahb_slave.ahb_hrdata\[20\]_reg_D_80',
          'u_ahb_slave.ahb_hrdata\[21\]_reg_D_1',
          'u_ahb_slave.ahb_hrdata\[21\]_reg_D_21',
          'u_ahb_slave.ahb_hrdata\[21\]_reg_D_22',
          'u_ahb_slave.ahb_hrdata\[22\]_reg_D_1',
          'u_ahb_slave.ahb_hrdata\[22\]_reg_D_21',
          'u_ahb_slave.ahb_hrdata\[22\]_reg_D_22',
          'u_ahb_slave.ahb_hrdata\[23\]_reg_D_1',
          'u_ahb_slave.ahb_hrdata\[23\]_reg_D_21',
          'u_ahb_slave.ahb_hrdata\[23\]_reg_D_22',
          'u_ahb_slave.ahb_hrdata\[24\]_reg_D_1',
          'u_ahb_slave.ahb_hrdata\[24\]_reg_D_21',
          'u_ahb_slave.ahb_hrdata\[24\]_reg_D_22',
          'u_ahb_slave.ahb_hrdata\[25\]_reg_D_21',
          'u_ahb_slave.ahb_hrdata\[25\]_reg_D_22',
          'u_ahb_slave.ahb_hrdata\[26\]_reg_D_1',
          'u_ahb_slave.ahb_hrdata\[26\]_reg_D_25',
          'u_ahb_slave.ahb_hrdata\[26\]_reg_D_26',
          'u_ahb_slave.ahb_hrdata\[27\]_reg_D_16',
          'u_ahb_slave.ahb_hrdata\[27\]_reg_D_17',
          'u_ahb_slave.ahb_hrdata\[27\]_reg_D_2',
          'u_ahb_slave.ahb_hrdata\[28\]_reg_D_1',
          'u_ahb_slave.ahb_hrdata\[28\]_reg_D_16',
          'u_ahb_slave.ahb_hrdata\[28\]_reg_D_17',
          'u_ahb_slave.ahb_hrdata\[28\]_reg_D_2',
          'u_ahb_slave.ahb_hrdata\[29\]_reg_D_1',
          'u_ahb_slave.ahb_hrdata\[29\]_reg_D_15',
          'u_ahb_slave.ahb_hrdata\[29\]_reg_D_16',
          'u_ahb_slave.ahb_hrdata\[29\]_reg_D_17',
          'u_ahb_slave.ahb_hrdata\[2\]_reg_D_2',
          'u_ahb_slave.ahb_hrdata\[2\]_reg_D_23',
          'u_ahb_slave.ahb_hrdata\[30\]_reg_D_1',
          'u_ahb_slave.ahb_hrdata\[30\]_reg_D_16',
          'u_ahb_slave.ahb_hrdata\[30\]_reg_D_17',
          'u_ahb_slave.ahb_hrdata\[30\]_reg_D_2',
          'u_ahb_slave.ahb_hrdata\[31\]_reg_D_1',
          'u_ahb_slave.ahb_hrdata\[31\]_reg_D_18',
          'u_ahb_slave.ahb_hrdata\[31\]_reg_D_20',
          'u_ahb_slave.ahb_hrdata\[3\]_reg_D_1',
          'u_ahb_slave.ahb_hrdata\[3\]_reg_D_20',
          'u_ahb_slave.ahb_hrdata\[3\]_reg_D_22',
          'u_ahb_slave.ahb_hrdata\[4\]_reg_D_20',
          'u_ahb_slave.ahb_hrdata\[4\]_reg_D_21',
          'u_ahb_slave.ahb_hrdata\[4\]_reg_D_22',
          'u_ahb_slave.ahb_hrdata\[5\]_reg_D_20',
          'u_ahb_slave.ahb_hrdata\[5\]_reg_D_21',
          'u_ahb_slave.ahb_hrdata\[5\]_reg_D_22',
          'u_ahb_slave.ahb_hrdata\[6\]_reg_D_20',
          'u_ahb_slave.ahb_hrdata\[6\]_reg_D_21',
          'u_ahb_slave.ahb_hrdata\[6\]_reg_D_22',
          'u_ahb_slave.ahb_hrdata\[7\]_reg_D_1',
          'u_ahb_slave.ahb_hrdata\[7\]_reg_D_21',
          'u_ahb_slave.ahb_hrdata\[7\]_reg_D_22',
          'u_ahb_slave.ahb_hrdata\[8\]_reg_D_22',
          'u_ahb_slave.ahb_hrdata\[8\]_reg_D_23',
          'u_ahb_slave.ahb_hrdata\[8\]_reg_D_24',
          'u_ahb_slave.ahb_hrdata\[9\]_reg_D_2',
          'u_ahb_slave.ahb_hrdata\[9\]_reg_D_22',
          'u_ahb_slave.ahb_hrdata\[9\]_reg_D_23',
          'u_ahb_slave.request_size\[1\]_reg_QN_10']

# ------------------------------------------------------------------
# Targets of the ECO
# ------------------------------------------------------------------

# No start cell moves, the patch stays small, and release 1.0's
# throughput, drain latency and slack hold.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 1500

# Every net whose pins the ECO leaves as they were keeps release 1.0's
# wires, so that only the nets that the ECO removes, adds or reconnects
# are rerouted: 134 removed, 1,129 new and 406 with changed pins, 1,669
# in all (make status-eco-route-keep, run r24).
[[goal]]
figure = "nets_rerouted"
max    = 1669

[[goal]]
figure = "setup_slack_ns"
min    = 0.0052

[[goal]]
figure = "hold_slack_ns"
min    = 0.0014

[[goal]]
figure = "bench_batch_cycles"
max    = 3628

[[goal]]
figure = "bench_drain_latency_max"
max    = 6

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/invar_emb.sdc", "constraints/interfaces.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc", "constraints/invar_emb.sdc", "constraints/scan.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flops and stitches the eight chains after placement"

# ------------------------------------------------------------------
# Latches
# ------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from clk_core flops to clk_fabric flops, added by flow/scan_stitch.tcl"

# ------------------------------------------------------------------
# Unread inputs
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["west_id_data[62]", "west_id_data[61]", "west_id_data[60]", "west_id_data[59]",
          "west_id_data[58]", "west_id_data[57]", "west_id_data[56]", "west_id_data[55]",
          "west_id_data[54]", "west_id_data[53]", "west_id_data[52]", "west_id_data[51]",
          "west_id_data[50]", "west_id_data[49]", "west_id_data[48]", "west_id_data[47]",
          "west_id_data[46]", "west_id_data[45]", "west_id_data[44]", "west_id_data[43]",
          "west_id_data[42]", "west_id_data[41]"]
reason = "ID word bits 62:41 are reserved and ignored by the block"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "AHB-Lite transfer type: only bit 1 separates NONSEQ and SEQ from IDLE and BUSY, and a BUSY is treated as IDLE"

# ------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.enable_reg", "u_control.core_active_reg",
          "u_status_xfer.acknowledge_reg", "u_status_xfer.request_reg"]
reason = "single-bit levels, each into a two-stage synchronizer of emb_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_reset_sync.release_stage1_reg"]
reason = "rst_core_n sampled by the two-stage reset synchronizer, which asserts and releases the core reset two clk_core cycles after the port changes"

[[crossing]]
scheme = "qualified"
from   = ["u_status_xfer.held_status[*]_reg"]
to     = ["u_status_xfer.fabric_status[*]_reg"]
reason = "status words held in the core while the request is up, loaded in the fabric when the synchronized acknowledge arrives"

[[crossing]]
scheme = "static"
from   = ["u_ahb_slave.g_table[*].row_count[*]_reg", "u_ahb_slave.g_table[*].row_valid_reg",
          "u_ahb_slave.g_table[*].grad_base[*]_reg", "u_ahb_slave.g_table[*].row_base[*]_reg"]
to     = ["u_front.u_ingress.select_rows[*]_reg", "u_front.u_ingress.select_row_ok_reg",
          "u_back.u_translation.table_base[*]_reg"]
reason = "descriptors are written only while the block is idle and stay unchanged while the enable or the synchronized core activity is high, and the core reads them only after the enable has passed its synchronizer (descriptor_lock run of the bench)"
