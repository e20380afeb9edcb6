# ------------------------------------------------------------------
# scan.sdc   budgets of the scan ports
# ------------------------------------------------------------------

# Times in ps, read after invar_emb.sdc. The tester budgets hold in
# shift mode, and the flow reads them beside the functional ones.

# ------------------------------------------------------------------
# clk_core: scan ports
# ------------------------------------------------------------------

# The tester takes a quarter of the period on each side, 2,500 ps in
# shift.
set core_outside  [at_mean_arrival clk_core]
set scan_budget   [expr {$core_period / 4}]
set scan_inputs   [get_ports {scan_in* scan_en scan_mode}]
set scan_outputs  [get_ports scan_out*]
set_input_delay   {*}$core_outside -max $scan_budget $scan_inputs
set_input_delay   {*}$core_outside -min 0            $scan_inputs
set_output_delay  {*}$core_outside -max $scan_budget $scan_outputs
set_output_delay  {*}$core_outside -min 0            $scan_outputs
