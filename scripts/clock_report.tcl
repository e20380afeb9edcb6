# ------------------------------------------------------------------
# clock_report.tcl   clock skew, insertion and slew at one corner
# ------------------------------------------------------------------

source flow/common.tcl

set corner    $::env(CLOCK_CORNER)
set database  $::env(CLOCK_DB)
set report    $::env(CLOCK_REPORT)

read_libraries [list $corner]
read_db $database
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# Extracted on a routed database, estimated from placement before
if {[grt::have_detailed_route [ord::get_db_block]]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    set spef [file rootname $report].spef
    write_spef $spef
    read_spef $spef
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ------------------------------------------------------------------
# Measures
# ------------------------------------------------------------------

set port_bound_pct  5.0
set port_bound_min  30.0
set slew_bound      60.0

proc arrivals {pins} {
    lmap pin $pins { get_property $pin arrival_max_rise }
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Registers on port paths: those that the data inputs reach and those
# that start the paths to the data outputs. Clocks, resets and test
# controls are left out.
proc register_clock_pins {pins} {
    set found {}
    foreach pin $pins {
        if {[get_property $pin is_port]} {
            continue
        }
        foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"] {
            dict set found [get_full_name $clock_pin] $clock_pin
        }
    }
    dict values $found
}

set data_inputs {}
foreach port [all_inputs] {
    if {![regexp {^(clk_|rst_|scan_|ahb_hresetn)} [get_property $port name]]} {
        lappend data_inputs $port
    }
}
set data_outputs [get_ports -filter "direction == output" {west_* east_* ahb_*}]
# A second search frees the paths of the first, so each is read at once.
set ends {}
foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    lappend ends [get_property $path endpoint]
}
foreach path [find_timing_paths -to $data_outputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    lappend ends [get_property $path startpoint]
}
set port_clock_pins [register_clock_pins $ends]

set lines {}
lappend lines "corner      $corner"
lappend lines "database    $database"
lappend lines "parasitics  $parasitics"
lappend lines ""
lappend lines [format "%-10s %9s %10s %10s %10s %10s %12s %12s %10s" \
    clock registers "min ps" "mean ps" "max ps" "skew ps" "port regs" "port ps" "bound ps"]

foreach clock {clk_core clk_fabric} {
    set period    [get_property [get_clocks $clock] period]
    set pins      [all_registers -clock $clock -clock_pins]
    set times     [arrivals $pins]
    set average   [mean $times]

    set port_pins {}
    foreach pin $port_clock_pins {
        if {$clock in [lmap found [get_property $pin clocks] { get_property $found name }]} {
            lappend port_pins $pin
        }
    }
    set spread    0.0
    foreach time [arrivals $port_pins] {
        set spread [expr {max($spread, abs($time - $average))}]
    }
    set bound [expr {max($port_bound_pct / 100.0 * $period, $port_bound_min)}]

    lappend lines [format "%-10s %9d %10.1f %10.1f %10.1f %10.1f %12d %12.1f %10.1f" \
        $clock [llength $pins] [tcl::mathfunc::min {*}$times] $average \
        [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] \
        [llength $port_pins] $spread $bound]
    if {[llength $port_pins] == 0} {
        lappend problems "$clock: no port register found"
    } elseif {$spread > $bound} {
        lappend problems [format "%s: port registers %.1f ps from the mean, bound %.1f ps" $clock $spread $bound]
    }
}

# Slew at every clock pin of a register, macro or clock gate
set worst_pin ""
set worst 0.0
foreach pin [get_pins -hierarchical -filter "is_clock"] {
    if {[get_property $pin direction] ne "input" ||
        [regexp {^(BUF|INV)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
        set worst     $slew
        set worst_pin [get_full_name $pin]
    }
}
lappend lines ""
lappend lines [format "clock pin slew  worst %.1f ps at %s" $worst $worst_pin]
if {$corner eq "typical" && $worst > $slew_bound} {
    lappend problems [format "clock pin slew %.1f ps at %s, bound %.1f ps at typical" $worst $worst_pin $slew_bound]
}

lappend lines ""
if {[info exists problems]} {
    foreach problem $problems {
        lappend lines "FAIL $problem"
    }
} else {
    lappend lines "PASS"
}

set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

if {[info exists problems]} {
    exit 1
}
