# ------------------------------------------------------------------
# flow.sdc   clocks for the implementation stages
# ------------------------------------------------------------------

# Times in ps, capacitances in fF. Read before invar_emb.sdc.

# The functional clocks with scan_en and scan_mode left free, so that
# placement, the clock tree and repair see the scan paths as well as
# the functional ones. Sign-off holds each mode by its own file.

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

# scan_mode only selects the reset synchronizer's bypass, which sign-off
# times in shift at the shift period. Left free here, it made the
# reset gating of the ready and valid outputs a false path from an input
# at the functional period, so it is held at its functional value.
set_case_analysis 0 [get_ports scan_mode]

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
