# ------------------------------------------------------------------
# route_held.tcl   detailed route with the untouched nets held
# ------------------------------------------------------------------

# Used with ECO_HOLD=1 in place of route.tcl. The hold step has given
# every untouched net's wires the type FIXED: the router keeps them,
# never rips them up, and checks its own wires against them by every
# rule. A violation between a held wire and a routed wire or a new
# cell's pin that the router cannot mend by moving its own wires
# stays, so the route runs in rounds, one round a session:
#
#   round 1   reads 7_hold.odb, later rounds the previous round's
#             database 7_route_held_<n-1>.odb
#   rounds 1 and 2 end after ten router iterations; with violations
#             left, the held nets that they name lose their wires and
#             the round writes 7_route_held_<n>.odb for the next
#   round 3   runs to the router's own end and must end clean
#
# A round a session, because the router keeps its own copy of the
# design between two calls in one session: wires removed in between
# stay in its copy (run r25). The clean round gives every held net its
# type ROUTED again, checks it op by op against the global route's
# database, and writes 7_route.odb.

source flow/eco_status/procs.tcl
source flow/eco_status/wires.tcl

set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$round ni {1 2 3}} {
    error "route_held: ECO_ROUND must be 1, 2 or 3, not $round"
}
read_db [expr {$round == 1 ? "$eco_dir/7_hold.odb" : "$eco_dir/7_route_held_[expr {$round - 1}].odb"}]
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
        error "route_held: no VmHWM in /proc/[pid]/status"
    }
    expr {$kilobytes / 1048576.0}
}

# The router's violations in its report, and the nets that they name
proc report_violations {drc_file} {
    if {![file exists $drc_file]} {
        error "route_held: the router wrote no violation report $drc_file"
    }
    set handle [open $drc_file]
    set text [read $handle]
    close $handle
    set count [regexp -all -line {^\s*violation type} $text]
    set nets {}
    foreach {match name} [regexp -all -inline -line {net:(\S+)} $text] {
        dict set nets $name 1
    }
    list $count [dict keys $nets]
}

# ------------------------------------------------------------------
# One round
# ------------------------------------------------------------------

if {![grt::have_routes]} {
    error "route_held: the round's database holds no global route"
}
set given_without_wires [unrouted_nets]
set drc_file $eco_report_dir/7_route_drc_$round.rpt
file delete $drc_file
set arguments [list -output_drc $drc_file -verbose 1]
if {$round < 3} {
    lappend arguments -droute_end_iter 10
}
set detailed_start [clock seconds]
detailed_route {*}$arguments
set detailed_seconds [expr {[clock seconds] - $detailed_start}]

lassign [report_violations $drc_file] violations named
set named_held {}
foreach name $named {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL" && [wire_type [$net getWire]] eq "FIXED"} {
        lappend named_held $net
    }
}

# Each round adds a line to the rounds' report
set rounds_file $eco_report_dir/7_route_rounds.txt
if {$round == 1} {
    set handle [open $rounds_file w]
    puts $handle "round  without wires  violations  held nets named  route (s)  peak (GB)"
} else {
    set handle [open $rounds_file a]
}
puts $handle [format "%5d  %13d  %10d  %15d  %9d  %9.1f" $round [llength $given_without_wires] \
    $violations [llength $named_held] $detailed_seconds [peak_memory]]
close $handle

if {$violations} {
    if {$round == 3 || ![llength $named_held]} {
        error "route_held: $violations router violations after round $round, [llength $named_held] of them on held nets, see $drc_file"
    }
    set handle [open $eco_report_dir/7_route_released_$round.txt w]
    foreach net $named_held {
        puts $handle [$net getName]
        odb::dbWire_destroy [$net getWire]
    }
    close $handle
    write_db $eco_dir/7_route_held_$round.odb
    puts "route_held: round $round left $violations violations; [llength $named_held] held nets released for round [expr {$round + 1}]"
    exit 0
}

# ------------------------------------------------------------------
# Clean: held nets back to ROUTED, checked op by op
# ------------------------------------------------------------------

set global_db [odb::dbDatabase_create]
odb::read_db $global_db $eco_dir/7_global_route.odb
set global_block [[$global_db getChip] getBlock]
set held_count 0
set mixed {}
foreach net [signal_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    switch -- [wire_type $wire] {
        ROUTED {
            continue
        }
        FIXED {
            retype_wire $wire ROUTED
            set start_net [$global_block findNet [$net getName]]
            if {$start_net eq "NULL" || [$start_net getWire] eq "NULL"
                || [named_ops [wire_ops $wire]] ne [named_ops [wire_ops [$start_net getWire]]]} {
                error "route_held: held net [$net getName] differs from the global-route database"
            }
            incr held_count
        }
        default {
            lappend mixed [$net getName]
        }
    }
}
odb::dbDatabase_destroy $global_db
if {[llength $mixed]} {
    error "route_held: [llength $mixed] nets with wires of mixed type, [lindex $mixed 0] the first"
}

set open_nets    [unrouted_nets]
set antenna_nets [check_antennas -report_file $eco_report_dir/7_antennas.txt]
file copy -force $drc_file $eco_report_dir/7_route_drc.rpt

set released 0
for {set earlier 1} {$earlier < $round} {incr earlier} {
    set handle [open $eco_report_dir/7_route_released_$earlier.txt]
    incr released [llength [split [string trim [read $handle]] \n]]
    close $handle
}

set report [open $eco_report_dir/7_route.txt w]
puts $report [format "%-40s %8d" "held nets kept op by op" $held_count]
puts $report [format "%-40s %8d" "held nets released after a round" $released]
puts $report [format "%-40s %8d" "router rounds" $round]
puts $report [format "%-40s %8d" "router violations" $violations]
puts $report [format "%-40s %8d" "nets left without wires" [llength $open_nets]]
puts $report [format "%-40s %8s" "nets with antenna violations" $antenna_nets]
puts $report [format "%-40s %8d" "detailed route of the last round (s)" $detailed_seconds]
puts $report [format "%-40s %8.1f" "peak memory of the last round (GB)" [peak_memory]]
puts $report ""
puts $report "rounds (reports/7_route_rounds.txt):"
set handle [open $rounds_file]
puts -nonewline $report [read $handle]
close $handle
close $report

if {[llength $open_nets]} {
    error "route_held: [llength $open_nets] nets have no wires after routing"
}
write_db $eco_dir/7_route.odb
