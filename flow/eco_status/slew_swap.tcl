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
set report [open $eco_report_dir/7_slew_swap.txt w]
puts $report "slew violations before  $before"
puts $report "drivers taken to LVT    [llength $swapped]"
foreach line $fixed_by {
    puts $report "  [join $line]"
}
puts $report "slew violations after   $after"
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
