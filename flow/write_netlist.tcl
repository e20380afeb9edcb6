# ------------------------------------------------------------------
# write_netlist.tcl   Verilog netlist of a stage database
# ------------------------------------------------------------------

source flow/common.tcl

set stage $::env(NETLIST_STAGE)

read_db $result_dir/$stage.odb
write_verilog $result_dir/$stage.v
