# ------------------------------------------------------------------
# exceptions_bad.sdc   two exceptions the report must refuse
# ------------------------------------------------------------------

# No path runs from a scan input to a pooled-row output
set_false_path -from [get_ports {scan_in[0]}] -to [get_ports east_pool_valid]

# A limit on rising ends only, which the report does not count
set_max_delay 500 -rise -from [get_ports rst_core_n]
