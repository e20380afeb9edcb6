# ------------------------------------------------------------------
# eco.tcl   timing repair and incremental routing of the routed block
# ------------------------------------------------------------------

source flow/common.tcl

read_libraries {slow fast}
read_db $result_dir/7_route.odb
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

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.5

# ------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------

# Setup and hold slack, worst and total, at each corner in ps
proc slack_figures {} {
    set figures {}
    foreach corner {slow fast} {
        foreach side {max min} {
            lappend figures [worst_slack -$side -corner $corner] \
                            [total_negative_slack -$side -corner $corner]
        }
    }
    return $figures
}

proc signal_nets {} {
    set nets {}
    foreach net [$::block getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

# Each signal net's pins with their cell, place and orientation. The
# Vt flavours of a cell differ only in their implant layers, so the
# cell is named without its flavour and a Vt swap keeps its wires.
proc net_pins {} {
    set pins {}
    foreach net [signal_nets] {
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} cell
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] $cell \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

proc cell_masters {} {
    set masters {}
    foreach inst [$::block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc unrouted_nets {} {
    set names {}
    foreach net [signal_nets] {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            lappend names [$net getName]
        }
    }
    return $names
}

# ------------------------------------------------------------------
# Slack before the ECO
# ------------------------------------------------------------------

# The placement estimate serves only the nets that the repair changes.
# The extracted parasitics read over it annotate every other net.
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $result_dir/7_route_$corner.spef
}

# The port budgets take as reference the register nearest the mean
# clock arrival at the time the constraints are read, so they are read
# again once the parasitics are in. On the global-route database of
# run r10, constraints read before the parasitics put west_sadd_data[341]
# at -4.9 ps, and read after them at +15.2 ps; the ECO of run r09, which
# read them before, found -18.4 ps where sign-off found -4.8 ps.
read_flow_sdc
set_propagated_clock [all_clocks]
set slack_before [slack_figures]
report_checks -path_delay max -group_path_count 3 > $report_dir/7_eco_before.txt
report_checks -path_delay min -group_path_count 3 >> $report_dir/7_eco_before.txt

set pins_before    [net_pins]
set masters_before [cell_masters]

# ------------------------------------------------------------------
# Timing repair on extracted parasitics
# ------------------------------------------------------------------

# On a routed block repair_timing estimates the changed nets from the
# stored guides, which miss pins of some nets, and it stops with
# RSZ-0074. The block is reported as unrouted for the repair, so that
# the changed nets are estimated from their placement instead.
rename design_is_routed design_is_routed_saved
proc design_is_routed {args} {
    return 0
}

# Vt swaps first, since a cell and its other flavour share their pins
# and the wires stay as routed.
repair_timing -setup -setup_margin 2 -sequence "vt_swap" -skip_last_gasp -verbose

# Drivers over the slew limit take their LVT flavour, which has the same
# footprint and pins, so that their wires stay as routed too. On run
# r10 the seven west_sadd_data port buffers over the limit (BUFx2, up
# to 0.371 ns on about 150 um of wire to the west pins) came under it
# this way, where the global-route repair had not seen them.
proc slew_violator_pins {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -verbose
    set text [sta::redirect_string_end]
    set pins {}
    foreach {line pin} [regexp -all -inline -line {^Pin (\S+) [\^v](?: \(corner \S+\))?$} $text] {
        lappend pins [string map {\\ {}} $pin]
    }
    set pins [lsort -unique $pins]
    if {[sta::max_slew_violation_count] > 0 && ![llength $pins]} {
        error "eco: [sta::max_slew_violation_count] slew violations, but none read from the report"
    }
    return $pins
}

set slew_swaps 0
foreach pin [slew_violator_pins] {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
        error "eco: no instance for the slew violation at $pin"
    }
    set master [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} faster]} {
        replace_cell [$inst getName] $faster
        incr slew_swaps
    }
}
puts "eco: $slew_swaps slew drivers taken to LVT"

# Whatever is left is sized and buffered, and those nets are routed
# again. ECO_REWORK=0 stops after the swaps, where the block's plain
# reroute (an hour or more) does not fit.
set slew_violations [sta::max_slew_violation_count]
set needs_rework [expr {[worst_slack -max] < 0 || [worst_slack -min] < 0
                        || $slew_violations > 0}]
set rework_allowed [expr {![info exists ::env(ECO_REWORK)] || $::env(ECO_REWORK) ne "0"}]
puts "eco: after the Vt swaps, setup [worst_slack -max] ps, hold [worst_slack -min] ps,\
      $slew_violations slew violations, rework [expr {$needs_rework ? ($rework_allowed ? "run" : "left out") : "not needed"}]"
if {$needs_rework && $rework_allowed} {
    repair_design -slew_margin 10
    repair_timing -setup -setup_margin 2 -verbose
    repair_timing -hold -hold_margin 5 -verbose
}
rename design_is_routed ""
rename design_is_routed_saved design_is_routed

# Only new and resized cells may move. Cells that the ECO left alone
# are locked around the placer and released after it.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name]
        && [dict get $masters_before $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------

# A net loses its wires when it is new or when any of its pins was
# added, removed, resized or moved.
set changed {}
dict for {name terms} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
        lappend changed $name
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# A plain global route takes only the nets without wires, and counts
# the wires of all others as blockages. The incremental global route,
# opened around the repair on a routed database, stopped with GRT-0228
# (a negative edge usage) and with GRT-0703 (a removed buffer joining
# two nets).
if {[llength $changed]} {
    global_route \
        -congestion_iterations   50 \
        -congestion_report_file  $report_dir/7_eco_congestion.rpt \
        -verbose
}

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

set rerouted [unrouted_nets]

# The router keeps the wires of untouched nets and mends them where a
# new cell or wire meets them. Holding those nets as special nets cut
# its memory from 34 GB to 14 GB, but the router then crashed while it
# stored the pin access points of the held nets.
#
# The router can stop with DRT-1231 on a pin beside a new cell,
# on a net that kept its wires. Those nets lose their wires too, are
# routed globally, and the router runs again. With only Vt swaps no
# net changed, and the router is not run.
file delete $report_dir/7_eco_drc.rpt
for {set attempt 1} {[llength $changed]} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
        detailed_route \
            -output_drc  $report_dir/7_eco_drc.rpt \
            -verbose     1
    } message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    set pins [regexp -all -inline -line {Pin (\S+) does not have access point} $route_log]
    if {$attempt == 3 || ![llength $pins]} {
        error "eco: detailed_route failed on attempt $attempt: $message"
    }
    foreach {line pin} $pins {
        set term [$block findITerm $pin]
        if {$term eq "NULL"} {
            set term [$block findBTerm $pin]
        }
        if {$term eq "NULL"} {
            error "eco: the router names pin $pin, which the block does not hold"
        }
        set net [$term getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend rerouted [$net getName]
        }
    }
    global_route -congestion_iterations 50
}

if {![llength $changed]} {
    set attempt 0
}

set open_nets    [unrouted_nets]
set antenna_nets [check_antennas -report_file $report_dir/7_eco_antennas.txt]

# ------------------------------------------------------------------
# Slack after the ECO
# ------------------------------------------------------------------

# Untouched nets keep their extracted parasitics, and the nets that
# the repair changed keep its placement estimate.
set slack_after [slack_figures]
report_checks -path_delay max -group_path_count 3 > $report_dir/7_eco_after.txt
report_checks -path_delay min -group_path_count 3 >> $report_dir/7_eco_after.txt

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set masters_after [cell_masters]
set added      {}
set resized    {}
set vt_swapped 0
dict for {name master} $masters_after {
    if {![dict exists $masters_before $name]} {
        dict incr added $master
    } elseif {[dict get $masters_before $name] ne $master} {
        dict incr resized $master
        regsub {_ASAP7_75t_[A-Z]+$} [dict get $masters_before $name] {} cell_before
        regsub {_ASAP7_75t_[A-Z]+$} $master {} cell_after
        if {$cell_before eq $cell_after} {
            incr vt_swapped
        }
    }
}
set added_count   [tcl::mathop::+ 0 {*}[dict values $added]]
set resized_count [tcl::mathop::+ 0 {*}[dict values $resized]]
set removed_count [expr {[dict size $masters_before] + $added_count - [dict size $masters_after]}]

set violations 0
if {[llength $changed]} {
    if {![file exists $report_dir/7_eco_drc.rpt]} {
        error "eco: the router wrote no violation report"
    }
    set drc_file [open $report_dir/7_eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $drc_file]]
    close $drc_file
}

set report [open $report_dir/7_eco.txt w]
puts $report [format "%-30s %8d" "cells added"               $added_count]
puts $report [format "%-30s %8d" "cells resized"             $resized_count]
puts $report [format "%-30s %8d" "  of which Vt swaps"        $vt_swapped]
puts $report [format "%-30s %8d" "cells removed"             $removed_count]
puts $report [format "%-30s %8d" "nets with changed pins"    [llength $changed]]
puts $report [format "%-30s %8d" "nets rerouted"             [llength $rerouted]]
puts $report [format "%-30s %8d" "router runs"               $attempt]
puts $report [format "%-30s %8d" "router violations"         $violations]
puts $report [format "%-30s %8d" "nets left without wires"   [llength $open_nets]]
puts $report [format "%-30s %8s" "nets with antenna violations" $antenna_nets]
puts $report [format "%-30s %8s" "rework after the swaps" \
    [expr {$needs_rework ? ($rework_allowed ? "run" : "left out") : "not needed"}]]
puts $report [format "%-30s %8d" "slew drivers taken to LVT" $slew_swaps]
puts $report [format "%-30s %8d" "slew violations after swaps" $slew_violations]
puts $report ""
puts $report "Slack in ps. Before is on the extracted parasitics of 7_route. After"
puts $report "is an estimate, since extraction in this session would drop the"
puts $report "router's patches: untouched nets keep their extracted parasitics and"
puts $report "the changed nets carry the placement estimate of the repair."
puts $report ""
puts $report [format "%-20s %12s %12s" "" before after]
foreach corner {slow fast} {
    foreach label {"setup WNS" "setup TNS" "hold WNS" "hold TNS"} {
        lappend labels "$label $corner"
    }
}
foreach label $labels before $slack_before after $slack_after {
    puts $report [format "%-20s %12.1f %12.1f" $label $before $after]
}
puts $report ""
puts $report "added cells"
dict for {master count} $added {
    puts $report [format "  %-32s %6d" $master $count]
}
puts $report "resized to"
dict for {master count} $resized {
    puts $report [format "  %-32s %6d" $master $count]
}
close $report

if {[llength $open_nets]} {
    error "eco: [llength $open_nets] nets have no wires after routing"
}

write_db $result_dir/7_eco.odb
