# ------------------------------------------------------------------
# stage_netlist.tcl   Verilog netlist of one ECO stage database
# ------------------------------------------------------------------

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_FILE)
