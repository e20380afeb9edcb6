# ------------------------------------------------------------------
# slew_swap.tcl   drivers of slew misses on the routed ECO
# ------------------------------------------------------------------

source flow/eco_status/procs.tcl

read_db $eco_dir/7_route.odb
set_thread_count $threads

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Timing on the routed wires
# ------------------------------------------------------------------

read_libraries {slow fast}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
file delete $design_name.totCap
set spef $eco_dir/7_route_swap.spef
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------

# The report names the pin that sees the slow edge, mostly a load pin.
# The net's driver takes its LVT flavour, which has the same footprint
# and pins, so every wire stays as routed.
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
        error "slew_swap: [sta::max_slew_violation_count] slew violations, but none read from the report"
    }
    return $pins
}

# The swaps are tried here on the extracted wires, and finish.tcl makes
# them on a fresh read of 7_route.odb: a database written after
# extract_parasitics loses the router's patches.
set before   [sta::max_slew_violation_count]
set swapped  {}
set fixed_by {}
foreach pin [slew_violator_pins] {
    # Database names keep the escapes of bus brackets
    set split     [string last / $pin]
    set inst_name [string range $pin 0 [expr {$split - 1}]]
    set inst      [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
        error "slew_swap: no instance for the pin $pin in the database"
    }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} {
        error "slew_swap: no pin $pin in the database"
    }
    set driver [driver_of [$iterm getNet]]
    if {$driver eq ""} {
        error "slew_swap: no driver on the net of $pin"
    }
    set driver_inst [$driver getInst]
    set name [$driver_inst getName]
    if {$name in $swapped} {
        continue
    }
    set master [master_of $driver_inst]
    if {[regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} faster]} {
        replace_cell $name $faster
        lappend swapped $name
        lappend fixed_by [list $name $master $faster]
    }
}

set after [sta::max_slew_violation_count]
set slew_fixes $fixed_by

# ------------------------------------------------------------------
# Setup guard
# ------------------------------------------------------------------

# Release 1.0's worst setup at SS is +5.163 ps, on slice 4's rounding
# (pool_rounded[11]), and its next endpoint has over 12 ps. The detailed
# route moves wires of untouched nets beside the changed ones, the
# clock trunk among them, and in run r16 that took 0.014 ps from this
# path, below release 1.0's figure. Every endpoint whose SS setup slack
# on the routed wires is below setup_guard_ps has the slowest RVT gate
# of its worst path taken to LVT, which has the same footprint and pins,
# one gate an endpoint a round, at most eight rounds. Sequential cells
# are left alone.
set setup_guard_ps 6.2
set setup_swaps    {}
set hold_before    [worst_slack -min -corner fast]

# Slowest RVT gate of the worst path into a pin: {name master delay}
proc slowest_rvt_gate {endpoint} {
    sta::redirect_string_begin
    report_checks -path_delay max -to $endpoint -format full -digits 3
    set text [sta::redirect_string_end]
    set best {}
    foreach line [split $text \n] {
        if {[string match "*data arrival time*" $line]} {
            break
        }
        if {![regexp {^\s*([-0-9.]+)\s+[-0-9.]+ [\^v] (\S+)/(\S+) \((\S+)\)$} $line -> delay inst pin master]} {
            continue
        }
        if {![string match *_ASAP7_75t_R $master] || [regexp {^(SDFH|DFF|DLL|ICG)} $master]} {
            continue
        }
        if {![llength $best] || $delay > [lindex $best 2]} {
            set best [list $inst $master $delay]
        }
    }
    return $best
}

for {set round 1} {$round <= 8} {incr round} {
    set paths [find_timing_paths -path_delay max -corner slow -slack_max $setup_guard_ps \
                   -group_path_count 20 -endpoint_path_count 1]
    if {![llength $paths]} {
        break
    }
    # A report frees the path ends that find_timing_paths returned, so
    # their endpoints and slacks are read first.
    set ends [lmap path $paths { list [get_full_name [get_property $path endpoint]] [get_property $path slack] }]
    set progress 0
    foreach end $ends {
        lassign $end endpoint slack
        set gate [slowest_rvt_gate $endpoint]
        if {![llength $gate]} {
            continue
        }
        lassign $gate inst_name master delay
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "slew_swap: no instance $inst_name of the path to $endpoint in the database"
        }
        set name [$inst getName]
        if {$name in $swapped} {
            continue
        }
        regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} faster
        replace_cell $name $faster
        lappend swapped $name
        lappend fixed_by [list $name $master $faster]
        lappend setup_swaps [list $name $master $faster $endpoint $slack]
        set progress 1
    }
    if {!$progress} {
        break
    }
}
set setup_after [worst_slack -max -corner slow]
set hold_after  [worst_slack -min -corner fast]
if {$setup_after < $setup_guard_ps} {
    puts "slew_swap: worst SS setup $setup_after ps is still below the guard of $setup_guard_ps ps"
}

set report [open $eco_report_dir/7_slew_swap.txt w]
puts $report "slew violations before  $before"
puts $report "drivers taken to LVT    [llength $slew_fixes]"
foreach line $slew_fixes {
    puts $report "  [join $line]"
}
puts $report "slew violations after   $after"
puts $report "setup guard at $setup_guard_ps ps: gates taken to LVT [llength $setup_swaps]"
foreach entry $setup_swaps {
    lassign $entry name master faster endpoint slack
    puts $report [format "  %s %s %s, worst path to %s at %.3f ps" $name $master $faster $endpoint $slack]
}
puts $report [format "setup guard: worst SS setup after %8.3f ps, worst FF hold before %8.3f and after %8.3f ps" \
    $setup_after $hold_before $hold_after]
puts $report [format "setup WNS slow %8.1f  hold WNS fast %8.1f" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
close $report

if {$after > 0} {
    report_check_types -max_slew -violators -verbose
    error "slew_swap: $after slew violations left after the swaps"
}

set list [open $eco_dir/7_slew_swap.tcl w]
foreach line $fixed_by {
    puts $list [list lappend slew_swaps $line]
}
close $list
