# ------------------------------------------------------------------
# interfaces.sdc   budgets of the west, east and AHB ports
# ------------------------------------------------------------------

# Times in ps, read after invar_emb.sdc. The budgets hold in functional
# mode only, so shift reads scan.sdc in place of this file.

# ------------------------------------------------------------------
# clk_core: west edge, memory network two tiles away
# ------------------------------------------------------------------

set core_outside  [at_mean_arrival clk_core]

set west_inputs   [get_ports -filter "direction == input" west_*]
set west_outputs  [get_ports -filter "direction == output" west_*]
set_input_delay   {*}$core_outside -max 555 $west_inputs
set_input_delay   {*}$core_outside -min 0   $west_inputs
set_output_delay  {*}$core_outside -max 555 $west_outputs
set_output_delay  {*}$core_outside -min 0   $west_outputs

# ------------------------------------------------------------------
# clk_core: east edge, tensor core abutted
# ------------------------------------------------------------------

set east_inputs   [get_ports -filter "direction == input" east_*]
set east_outputs  [get_ports -filter "direction == output" east_*]
set_input_delay   {*}$core_outside -max 390 $east_inputs
set_input_delay   {*}$core_outside -min 0   $east_inputs
set_output_delay  {*}$core_outside -max 390 $east_outputs
set_output_delay  {*}$core_outside -min 0   $east_outputs

# ------------------------------------------------------------------
# clk_fabric: AHB-Lite slave
# ------------------------------------------------------------------

set fabric_outside  [at_mean_arrival clk_fabric]

set ahb_inputs    [get_ports -filter "direction == input" ahb_*]
set ahb_outputs   [get_ports -filter "direction == output" ahb_*]
set_input_delay   {*}$fabric_outside -max 1125 $ahb_inputs
set_input_delay   {*}$fabric_outside -min 0    $ahb_inputs
set_output_delay  {*}$fabric_outside -max 1125 $ahb_outputs
set_output_delay  {*}$fabric_outside -min 0    $ahb_outputs
