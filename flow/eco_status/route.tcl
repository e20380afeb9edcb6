# ------------------------------------------------------------------
# route.tcl   detailed route of the changed nets
# ------------------------------------------------------------------

source flow/eco_status/procs.tcl

# No timing is loaded here: the router alone takes most of the
# machine's memory, and the global-route step has judged the timing.
read_db $eco_dir/7_global_route.odb
set_thread_count $threads

set block [ord::get_db_block]
set route_start [clock seconds]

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
# Detailed route
# ------------------------------------------------------------------

set rerouted [unrouted_nets]
if {![grt::have_routes]} {
    error "route: $eco_dir/7_global_route.odb holds no global route"
}

# The router can stop with DRT-1231 on a pin beside a new cell, on a
# net that kept its wires. Those nets lose their wires too, are routed
# globally, and the router runs again, at most three times.
set detailed_start [clock seconds]
set retried {}
file delete $eco_report_dir/7_route_drc.rpt
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
        detailed_route \
            -output_drc  $eco_report_dir/7_route_drc.rpt \
            -verbose     1
    } message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    set pins [regexp -all -inline -line {Pin (\S+) does not have access point} $route_log]
    if {$attempt == 3 || ![llength $pins]} {
        error "route: detailed_route failed on attempt $attempt: $message"
    }
    foreach {line pin} $pins {
        set term [$block findITerm $pin]
        if {$term eq "NULL"} {
            set term [$block findBTerm $pin]
        }
        if {$term eq "NULL"} {
            error "route: the router names pin $pin, which the block does not hold"
        }
        set net [$term getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend rerouted [$net getName]
            lappend retried  [$net getName]
        }
    }
    global_route -congestion_iterations 50
}
set detailed_seconds [expr {[clock seconds] - $detailed_start}]

set open_nets [unrouted_nets]
set antenna_nets [check_antennas -report_file $eco_report_dir/7_antennas.txt]

if {![file exists $eco_report_dir/7_route_drc.rpt]} {
    error "route: the router wrote no violation report"
}
set drc_file [open $eco_report_dir/7_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

# The first two lines count what the step gave the router. The router
# may reroute nets that it was given with their wires as well; the
# report of status-eco (reports/8_route_keep.txt) counts those against
# the release's DEF.
set report [open $eco_report_dir/7_route.txt w]
puts $report [format "%-36s %8d" "nets given to the router with wires" [expr {[llength [signal_nets]] - [llength $rerouted]}]]
puts $report [format "%-36s %8d" "nets whose wires the step destroyed" [llength [lsort -unique $rerouted]]]
puts $report [format "%-36s %8d" "  of which after DRT-1231" [llength $retried]]
puts $report [format "%-36s %8d" "router runs" $attempt]
puts $report [format "%-36s %8d" "router violations" $violations]
puts $report [format "%-36s %8d" "nets left without wires" [llength $open_nets]]
puts $report [format "%-36s %8s" "nets with antenna violations" $antenna_nets]
puts $report [format "%-36s %8d" "detailed route (s)" $detailed_seconds]
puts $report [format "%-36s %8d" "step (s)" [expr {[clock seconds] - $route_start}]]
puts $report [format "%-36s %8.1f" "peak memory (GB)" [peak_memory]]
puts $report ""
puts $report "rerouted after DRT-1231"
foreach name $retried {
    puts $report "  $name"
}
close $report

if {[llength $open_nets]} {
    error "route: [llength $open_nets] nets have no wires after routing"
}
if {$violations} {
    error "route: $violations router violations, see $eco_report_dir/7_route_drc.rpt"
}

write_db $eco_dir/7_route.odb
