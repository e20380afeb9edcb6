# ------------------------------------------------------------------
# views.sdc   functional constraints of the block timing model
# ------------------------------------------------------------------

# Times in ps. Read in place of the func-mode files when the Liberty
# view is written. The crossings come with func.sdc, and the reset's
# exceptions repeat those of invar_emb.sdc, which also sets the driving
# cells.

# ------------------------------------------------------------------
# Clocks and test controls
# ------------------------------------------------------------------

source constraints/func.sdc

set core_period    [get_property [get_clocks clk_core] period]
set fabric_period  [get_property [get_clocks clk_fabric] period]

# scan_in has no budget in func, so the block checks no hold on it, but
# write_timing_model would still give the model a hold arc for each
# scan input. The model drops them, as the block's own timing does.
set_false_path -hold -from [get_ports scan_in*]

# ------------------------------------------------------------------
# Environment
# ------------------------------------------------------------------

# No driving cell. write_timing_model counts a driving cell's delay
# into the model, so every clocked arc would carry the clock port's
# driver, while the chip times its own driver into each pin. Derates
# and loads are left out too, since write_timing_model sets them
# aside, as it does the port budgets.

# ------------------------------------------------------------------
# clk_core: asynchronous reset
# ------------------------------------------------------------------

set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl
source constraints/interfaces.sdc
