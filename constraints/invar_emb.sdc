# ------------------------------------------------------------------
# invar_emb.sdc   environment, derates and exceptions of every mode
# ------------------------------------------------------------------

# Times in ps, capacitances in fF. Read after the mode's clock file
# (func.sdc, shift.sdc or flow.sdc) and before its port budgets.

set core_period    [get_property [get_clocks clk_core] period]
set fabric_period  [get_property [get_clocks clk_fabric] period]

# ------------------------------------------------------------------
# Environment
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The macros have a typical view only, which stands in at every corner.
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeregfile_128x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
}

# Port budgets count from the mean clock arrival at the registers, so
# the insertion delay of the tree is no part of them.
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# clk_core: asynchronous reset
# ------------------------------------------------------------------

# rst_core_n is asynchronous at the port and reaches only the first
# stage of the reset synchronizer, and the core reset directly while
# scan_mode is 1. Its skew is bounded to one core period, and it has no
# hold relation to the clock.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
