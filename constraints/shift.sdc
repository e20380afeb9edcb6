# ------------------------------------------------------------------
# shift.sdc   scan shift mode clocks and test controls
# ------------------------------------------------------------------

# Times in ps, capacitances in fF. Read before invar_emb.sdc.

# The tester drives both clock ports in phase at 100 MHz, so the clocks
# keep their functional names and only the periods change.

# ------------------------------------------------------------------
# clk_core
# ------------------------------------------------------------------

create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# ------------------------------------------------------------------
# clk_fabric
# ------------------------------------------------------------------

create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold  8  [get_clocks clk_fabric]

# ------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------

# Shift mode: every scan flop takes its scan input, every clock gate is
# open, and the core reset comes straight from rst_core_n.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------
# Functional ports
# ------------------------------------------------------------------

# In shift every scan flop takes its scan input, so nothing at the
# west, east and AHB ports is captured or sent. They get no budget here
# and are bounded to one shift period, with no hold check.
set functional_inputs   [get_ports -filter "direction == input" {west_* east_* ahb_*}]
set functional_outputs  [get_ports -filter "direction == output" {west_* east_* ahb_*}]
set_max_delay 10000 -ignore_clock_latency -from $functional_inputs
set_max_delay 10000 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -from $functional_inputs
