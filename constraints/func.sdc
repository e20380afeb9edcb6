# ------------------------------------------------------------------
# func.sdc   functional mode clocks and test controls
# ------------------------------------------------------------------

# Times in ps, capacitances in fF. Read before invar_emb.sdc.

# ------------------------------------------------------------------
# clk_core
# ------------------------------------------------------------------

create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# ------------------------------------------------------------------
# clk_fabric
# ------------------------------------------------------------------

create_clock -name clk_fabric -period 2500 [get_ports clk_fabric]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold  8  [get_clocks clk_fabric]

# ------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------

# Functional mode: the reset synchronizer is in use and every scan flop
# and clock gate takes its functional input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------

# scan_in and scan_out carry nothing in functional mode, since every
# flop takes its functional input. They get no budget here, so they
# have no hold check, and are bounded to one core period.
set_max_delay 1111 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 1111 -ignore_clock_latency -to [get_ports scan_out*]

# ------------------------------------------------------------------
# Crossings between clk_core and clk_fabric
# ------------------------------------------------------------------

# The clocks are asynchronous. Fabric to core are the enable and the
# status request, each into a two-stage synchronizer, and the
# descriptors, which are held still by refusing writes while the core
# is active. Each path is bounded to one core period, so that a value
# settles within a cycle of the capturing clock, and has no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# Core to fabric are core_active, the enable acknowledge and the status
# acknowledge, each into a synchronizer, and the status data, held still
# while the acknowledge is up. Bounded to one fabric period, with no
# hold check.
set_max_delay 2500 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
