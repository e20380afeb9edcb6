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
# west, east and AHB ports is captured or sent. They get no budget here,
# so they have no hold check, and are bounded to one shift period.
set functional_inputs   [get_ports -filter "direction == input" {west_* east_* ahb_*}]
set functional_outputs  [get_ports -filter "direction == output" {west_* east_* ahb_*}]
set_max_delay 10000 -ignore_clock_latency -from $functional_inputs
set_max_delay 10000 -ignore_clock_latency -to $functional_outputs

# ------------------------------------------------------------------
# Crossings between clk_core and clk_fabric
# ------------------------------------------------------------------

set core_receivers [get_pins {
    u_control.u_enable_sync.stage1_reg/D
    u_status_xfer.u_request_sync.stage1_reg/D
    u_back.u_translation.table_base[*]_reg/D
    u_front.u_ingress.select_rows[*]_reg/D
    u_front.u_ingress.select_row_ok_reg/D
}]
set fabric_receivers [get_pins {
    u_ahb_slave.u_active_sync.stage1_reg/D
    u_ahb_slave.u_ack_sync.stage1_reg/D
    u_status_xfer.u_acknowledge_sync.stage1_reg/D
    u_status_xfer.fabric_status[*]_reg/D
}]

# The tester drives both clocks in phase in shift, so the scan step
# through the lockup latch and scan_out[7], whose chain ends in
# clk_fabric, are timed as within one clock. Only the receivers of the
# functional crossings keep a bound without a hold check, since no
# scan flop takes its D input in shift and the synchronizer flops are
# on no chain.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_fabric] -to $core_receivers
set_false_path -hold -from [get_clocks clk_fabric] -to $core_receivers
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to $fabric_receivers
set_false_path -hold -from [get_clocks clk_core] -to $fabric_receivers
