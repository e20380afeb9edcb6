# ------------------------------------------------------------------
# invar_emb.toml   sign-off configuration of the invar_emb block
# ------------------------------------------------------------------

include  = "signoff/invar_emb.limits.toml"
design   = "design.json"
patience = 4

# The final stage by default. An earlier database is judged while the
# routing runs, with -D stage=6_cts for example.
[vars]
stage = "8_final"

[files]
synth = "build/invar_emb/1_synth.v"
odb   = "build/invar_emb/$stage.odb"
gds   = "build/invar_emb/$stage.gds"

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
from   = ["u_ahb_slave.enable_reg", "u_control.core_active_reg", "u_control.enable_ack_reg",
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
