# ------------------------------------------------------------------
# global_route.tcl   global route, repair and antennas
# ------------------------------------------------------------------

source flow/common.tcl

read_libraries {slow fast}
read_db $result_dir/6_cts.odb
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_thread_count $threads
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
foreach cell $dont_use_cells {
    set_dont_use [get_lib_cells */$cell]
}

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------

# Signals stay on M2 to M7, since M8 and M9 carry the supply mesh. M1
# holds the cell pins and rails. Clocks start at M4, above the pin
# access of the dense cell rows.
set_routing_layers -signal M2-M7 -clock M4-M7

# Half of M2 and M3 is held back for the router's pin access, and a
# quarter of the layers above. With a quarter on every layer, run r10's
# global route used 37% of M2 and 32% of M3 without overflow, but the
# router's first pass left 32,945 violations, four fifths of them
# end-of-line, spacing and shorts on M2 and M3, and detailed routing
# took over three hours. Half on M4 to M7 too overflowed over the
# partial-sum rows, where the buses to the drain cross on M6. The
# placer keeps the quarter that place.tcl sets, so that it does not
# inflate cells for this margin.
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.5

# ------------------------------------------------------------------
# Setup of the scatter-add port registers
# ------------------------------------------------------------------

# west_sadd_ready enables about 550 west_sadd_data and west_sadd_addr
# registers through one buffer tree. In run r09 those paths lost more
# from the tree's placement estimate to the routed block than any
# other, and were the only ones to miss setup after routing. Here they
# are repaired on placement parasitics against an input budget
# $ready_extra ps tighter than the specification's, before the global
# route fixes the wires; the constraints are then read again.
set ready_extra 40
estimate_parasitics -placement
set_input_delay {*}[at_mean_arrival clk_core] -max [expr {555 + $ready_extra}] \
    [get_ports west_sadd_ready]
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
read_flow_sdc
set_propagated_clock [all_clocks]
detailed_placement
check_placement

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

tee -file $report_dir/7_global_route.txt {
    global_route \
        -congestion_iterations   50 \
        -congestion_report_file  $report_dir/7_congestion.rpt \
        -verbose
}

estimate_parasitics -global_routing

# ------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------

set cells_before [llength [$block getInsts]]

# Extracted slew at the long west_sadd_data port wires came out 20%
# over the global-route estimate on run r05, and up to 15% over the
# limit with a 25% margin on run r09 (7 port drivers, 0.368 ns). The
# nets of the output ports are repaired against $port_slew ps here; the
# limit of the port pins is then set back to the cells' 320 ps.
set port_slew 200
set_max_transition $port_slew [all_outputs]
repair_design -slew_margin 25 -cap_margin 10
set_max_transition 320 [all_outputs]
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Setup on global-route parasitics. The tree's repair left 14 endpoints
# at up to -33.5 ps here (adder-array rounding and west_sadd_data); a
# trial repair with 10 ps margin on that database took 85 s at eight
# threads and left +6.2 ps. Sign-off found west_sadd_data[341] at
# -4.8 ps on the routed block of run r09, about what global route shows
# for it here (-4.9 ps), so routing is not counted on to mend these
# paths, and the margin is 20 ps.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 50 -verbose

# clk_fabric's tree spreads over about 160 ps, since the clock gates of
# the descriptor rows are balanced coarsely against the free branches
# (6_cts.txt of run r26). On run r26, extraction took clk_fabric's worst
# hold from at least +8.65 ps at global route to -2.15 ps (ahb_hwdata
# into the row registers, and scan links between rows), while clk_core's
# worst stayed at +7.04 ps. clk_fabric's hold is therefore repaired here
# against 20 ps more than the 8 ps of flow.sdc; its paths have over
# 800 ps of setup slack. The constraints are read again below.
set fabric_hold_extra 20
set_clock_uncertainty -hold [expr {8 + $fabric_hold_extra}] [get_clocks clk_fabric]
repair_timing -hold -hold_margin 10

# The first flop of a chain can sit on a late leaf once the tree is
# routed (shift hold -1.3 ps at scan_in[3] on run r05). The scan inputs
# are repaired against a budget 25 ps tighter, and the constraints are
# then read again.
set_input_delay {*}[at_mean_arrival clk_core] -min -25 [get_ports scan_in*]
repair_timing -hold -hold_margin 10
read_flow_sdc
set_propagated_clock [all_clocks]
global_route -start_incremental
detailed_placement
global_route -end_incremental

check_placement -verbose
estimate_parasitics -global_routing
set cells_after [llength [$block getInsts]]

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

# The kit has no diode cell, so the repair may only move wires to
# higher layers.
repair_antennas -jumper_only -iterations 3
check_antennas -report_file $report_dir/7_antennas_global.txt

set report [open $report_dir/7_global_route_repair.txt w]
puts $report "cells before repair   $cells_before"
puts $report "cells after repair    $cells_after"
close $report
report_worst_slack -max   >> $report_dir/7_global_route_repair.txt
report_worst_slack -min   >> $report_dir/7_global_route_repair.txt
report_tns                >> $report_dir/7_global_route_repair.txt
set report [open $report_dir/7_global_route_repair.txt a]
puts $report "slew violations       [sta::max_slew_violation_count]"
close $report
report_checks -path_delay max -through [get_ports west_sadd_ready] \
    -format full_clock_expanded >> $report_dir/7_global_route_repair.txt

write_guides $result_dir/7_route.guide
write_db $result_dir/7_global_route.odb

