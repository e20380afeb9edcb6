# ------------------------------------------------------------------
# finish.tcl   fill, final database, DEF, netlist and timing
# ------------------------------------------------------------------

source flow/eco_status/procs.tcl

read_db $eco_dir/7_route.odb
set_thread_count $threads

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Slew swaps
# ------------------------------------------------------------------

# The LVT flavour has the same footprint and pins, so the wires stay
set slew_swaps {}
source $eco_dir/7_slew_swap.tcl
foreach swap $slew_swaps {
    lassign $swap name master faster
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "finish: slew swap of $name from $master does not match the database"
    }
    $inst swapMaster [[ord::get_db] findMaster $faster]
}

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

# The release's plain fillers. Decap cells placed after routing can
# break the spacing to wires already on M1.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Every row must be full, since the decks read a gap as a missing well
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_area   0
foreach row [$block getRows] {
    incr row_area [expr {[[$row getBBox] dx] / $site_width}]
}
set cell_sites 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
        incr cell_sites [expr {[$master getWidth] / $site_width}]
    }
}

set open_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend open_nets [$net getName]
    }
}

set report [open $eco_report_dir/8_finish.txt w]
puts $report "sites in rows          $row_area"
puts $report "sites under cells      $cell_sites"
puts $report "nets without wires     [llength $open_nets]"
foreach name $open_nets {
    puts $report "  $name"
}
close $report

if {$cell_sites != $row_area} {
    error "finish: [expr {$row_area - $cell_sites}] row sites are left empty"
}
if {[llength $open_nets]} {
    error "finish: [llength $open_nets] nets have no wires, see $eco_report_dir/8_finish.txt"
}

# ------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------

# Written before the extraction below, which drops the router's patches
write_db      $eco_dir/8_final.odb
write_def     $eco_dir/8_final.def
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_R] $eco_dir/8_final.v

# ------------------------------------------------------------------
# Timing on the ECO's own extraction
# ------------------------------------------------------------------

# This session writes no database from here on.
read_libraries {slow fast}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $eco_dir/8_final.spef
file delete $design_name.totCap
foreach corner {slow fast} {
    read_spef -corner $corner $eco_dir/8_final.spef
}
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]

set start [start_cells]
set report [open $eco_report_dir/8_final_timing.txt w]
puts $report "Slack in ps on the ECO's extraction of 8_final (one rule set for both"
puts $report "corners, as in the release's ECO)."
puts $report ""
foreach corner {slow fast} {
    foreach side {max min} {
        puts $report [format "%-6s %-4s WNS %8.1f TNS %10.1f" $corner $side \
            [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner]]
    }
}
puts $report "slew violations         [sta::max_slew_violation_count]"
puts $report "capacitance violations  [sta::max_capacitance_violation_count]"
puts $report ""

# Clock arrival of the new flops against the release's registers
proc summary {values} {
    set sorted [lsort -real $values]
    list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] [lindex $sorted end]
}
foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFFHQN)} [master_of $inst]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set domain    [clock_port [$clock_pin getNet]]
    if {$domain ni $clocks} {
        continue
    }
    set kind [expr {[dict exists $start [$inst getName]] ? "release" : "new"}]
    foreach corner {slow fast} {
        lassign [clock_arrival [string map {\\ {}} [pin_name $clock_pin]] $corner] early late
        lappend arrivals($domain,$kind,$corner) $late
    }
}
puts $report "Late clock arrival in ps, min / mean / max"
puts $report [format "%-11s %-6s %26s %26s" clock corner release new]
foreach clock $clocks {
    foreach corner {slow fast} {
        if {![info exists arrivals($clock,new,$corner)]} {
            continue
        }
        puts $report [format "%-11s %-6s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $clock $corner \
            {*}[summary $arrivals($clock,release,$corner)] {*}[summary $arrivals($clock,new,$corner)]]
    }
}
close $report
report_checks -path_delay max -group_path_count 5 -corner slow >> $eco_report_dir/8_final_timing.txt
report_checks -path_delay min -group_path_count 5 -corner fast >> $eco_report_dir/8_final_timing.txt
