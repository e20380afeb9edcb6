# ------------------------------------------------------------------
# invar_emb.toml   sign-off configuration of the invar_emb block
# ------------------------------------------------------------------

include  = "signoff/invar_emb.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/invar_emb/1_synth.v"
odb   = "build/invar_emb/6_final.odb"
gds   = "build/invar_emb/6_final.gds"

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
