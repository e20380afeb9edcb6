# ------------------------------------------------------------------
# view_timing.tcl   port timing of the routed block at one corner
# ------------------------------------------------------------------

source flow/common.tcl

set corner  $::env(VIEW_CORNER)
set report  $::env(VIEW_TIMING)

# Same database, parasitics and constraints as the Liberty view of the
# corner, but timed with the port budgets in place.
read_libraries [list $corner]
read_db $result_dir/8_final.odb
read_spef $result_dir/views/${design_name}_$corner.spef

set ::clock_tree_built 1
read_sdc constraints/views.sdc
set_propagated_clock [all_clocks]

set lines [list "corner $corner"]

# ------------------------------------------------------------------
# Outline and ports
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
lappend lines [format "die %.3f %.3f" \
    [expr {([$die xMax] - [$die xMin]) / double($dbu)}] \
    [expr {([$die yMax] - [$die yMin]) / double($dbu)}]]

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set kind [string tolower [$bterm getSigType]]
    if {$name in $clock_ports} {
        set kind clock
    }
    lappend lines "port $name [string tolower [$bterm getIoType]] $kind"
}

# ------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------

proc ps {seconds} {
    sta::time_sta_ui $seconds
}

proc edge_name {mark} {
    expr {$mark eq "^" ? "rise" : "fall"}
}

# Largest value under each key, as the timing model keeps it
proc keep_max {name key value} {
    upvar #0 $name table
    if {![info exists table($key)] || $value > $table($key)} {
        set table($key) $value
    }
}

# Load of each port, the pin and wire capacitance of its net
foreach port [get_ports *] {
    set net [[[sta::get_port_pin $port] term] net]
    if {$net eq "NULL"} {
        error "view_timing: port [get_full_name $port] has no net"
    }
    set load [sta::capacitance_sta_ui [$net capacitance [sta::cmd_scene] max]]
    lappend lines [format "load %s %.4f" [get_full_name $port] $load]
}

# Inputs to registers. Setup is the data delay from the port less the
# capture clock latency plus the library setup time, and hold is the
# clock latency less the data delay plus the hold time, both relative
# to the clock edge at the block's clock port. The worst path to each
# endpoint is taken and the largest value kept. The search is redone
# for each port and transition, since a search frees its paths.
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    foreach rf {rise fall} {
        set ends [find_timing_paths -${rf}_from $port -path_delay min_max \
                      -group_path_count 1000000 -endpoint_path_count 1]
        foreach end $ends {
            if {[$end is_output_delay]} {
                set to [get_full_name [get_property $end endpoint]]
                lappend lines "through $name $to $rf"
                continue
            }
            set clock_edge [$end target_clk_edge]
            if {$clock_edge eq "NULL"} {
                continue
            }
            set clock     [get_name [$clock_edge clock]]
            set edge      [edge_name [$clock_edge transition]]
            set start     [lindex [get_property $end points] 0]
            set data      [expr {[ps [[$end path] arrival]] - [get_property $start arrival]}]
            set latency   [ps [$end target_clk_delay]]
            set margin    [ps [$end margin]]
            if {[$end min_max] eq "max"} {
                keep_max checks "$name setup $clock $edge $rf" [expr {$data - $latency + $margin}]
            } else {
                keep_max checks "$name hold $clock $edge $rf" [expr {$latency - $data + $margin}]
            }
        }
    }
}

# Registers to outputs: the latest arrival at the port less the time of
# the launching clock edge. Paths that start at an input port are
# listed apart, since the model has a combinational arc for them. The
# arrival is read from the path, because the path end of a max delay
# with -ignore_clock_latency (scan_out) leaves the clock latency out,
# while the model keeps it.
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach rf {rise fall} {
        set ends [find_timing_paths -${rf}_to $port -path_delay max \
                      -group_path_count 1000 -endpoint_path_count 100]
        foreach end $ends {
            set start [get_property $end startpoint]
            if {[get_property $start is_port]} {
                lappend lines "through [get_full_name $start] $name $rf"
                continue
            }
            set tag [[[$end path] start_path] tag]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } $tag -> clock mark]} {
                error "view_timing: no launching clock edge in path tag '$tag' of $name"
            }
            set waveform [[sta::find_clock $clock] waveform]
            set edge_time [lindex $waveform [expr {$mark eq "^" ? 0 : 1}]]
            set arrival [expr {[ps [[$end path] arrival]] - [ps $edge_time]}]
            keep_max outputs "$name $clock [edge_name $mark] $rf" $arrival
        }
    }
}

foreach key [lsort [array names checks]] {
    lappend lines [format "check %s %.5f" $key $checks($key)]
}
foreach key [lsort [array names outputs]] {
    lappend lines [format "clock_output %s %.5f" $key $outputs($key)]
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

lappend lines end
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
