# ------------------------------------------------------------------
# global_route.tcl   global route of the changed nets, judged
# ------------------------------------------------------------------

source flow/eco_status/procs.tcl

# With ECO_HOLD=1 the clear step has moved new cells off the wires
# that the route holds.
set hold [expr {[info exists ::env(ECO_HOLD)] && $::env(ECO_HOLD) eq "1"}]
read_db [expr {$hold ? "$eco_dir/6_clear.odb" : "$eco_dir/6_repair.odb"}]
set_thread_count $threads

set block [ord::get_db_block]

# The release's layers and global-route margins
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.5

proc signal_nets {} {
    set nets {}
    foreach net [$::block getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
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

# Peak resident memory of this session in GB
proc peak_memory {} {
    set status [open /proc/[pid]/status]
    set text [read $status]
    close $status
    if {![regexp {VmHWM:\s+(\d+) kB} $text -> kilobytes]} {
        error "route: no VmHWM in /proc/[pid]/status"
    }
    expr {$kilobytes / 1048576.0}
}

# ------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------

# A net loses its wires when it is new or when any of its pins differs
# from release 1.0: added, removed, resized or moved. Every other net
# keeps the release's wires, which the global route counts as
# blockages and the detailed route keeps.
set start_pins [start_net_pins]
set changed    [changed_nets $start_pins]
set destroyed  0
foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
set kept_wires [expr {[llength [signal_nets]] - [llength [unrouted_nets]]}]

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# A plain global route takes only the nets without wires. The release's
# ECO met GRT-0228 and GRT-0703 with the incremental global route
# opened on a routed database, so it is not used here.
set global_start [clock seconds]
tee -file $eco_report_dir/7_global_route.txt {
    global_route \
        -congestion_iterations   50 \
        -congestion_report_file  $eco_report_dir/7_congestion.rpt \
        -verbose
}
set global_seconds [expr {[clock seconds] - $global_start}]

# The global route stops on overflow by itself (no -allow_congestion)
write_db $eco_dir/7_global_route.odb

# ------------------------------------------------------------------
# Timing at global route
# ------------------------------------------------------------------

# Judged here, before the detailed route: untouched nets on the
# release's extraction, changed nets on their global routes.
read_timing $changed global_routing
sta::delays_invalid

set report [open $eco_report_dir/7_global_route_timing.txt w]
foreach corner {slow fast} {
    foreach side {max min} {
        puts $report [format "%-6s %-4s WNS %8.1f ps TNS %10.1f ps" $corner $side \
            [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner]]
    }
}
puts $report "slew violations [sta::max_slew_violation_count]"
puts $report "capacitance violations [sta::max_capacitance_violation_count]"
close $report
report_checks -path_delay max -group_path_count 3 >> $eco_report_dir/7_global_route_timing.txt
report_checks -path_delay min -group_path_count 3 >> $eco_report_dir/7_global_route_timing.txt

set report [open $eco_report_dir/7_global_route_nets.txt w]
puts $report [format "%-36s %8d" "nets with changed pins" [llength $changed]]
puts $report [format "%-36s %8d" "wires destroyed" $destroyed]
puts $report [format "%-36s %8d" "nets that kept their wires" $kept_wires]
puts $report [format "%-36s %8d" "global route (s)" $global_seconds]
puts $report [format "%-36s %8.1f" "peak memory (GB)" [peak_memory]]
close $report

