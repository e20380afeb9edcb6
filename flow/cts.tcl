# ------------------------------------------------------------------
# cts.tcl   clock trees, macro and gate scheduling, timing repair
# ------------------------------------------------------------------

source flow/common.tcl

read_libraries {slow fast}
read_db $result_dir/5_scan_chains.odb
read_flow_sdc
set_thread_count $threads
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
foreach cell $dont_use_cells {
    set_dont_use [get_lib_cells */$cell]
}

set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set clocks {clk_core clk_fabric}

# ------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Clock port behind a net, through buffers, inverters and clock gates
proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Nets of a tree from its root net down through buffers and inverters,
# and the register clock pins at its leaves.
proc tree_of {root} {
    set nets  [list $root]
    set sinks {}
    for {set k 0} {$k < [llength $nets]} {incr k} {
        foreach iterm [[lindex $nets $k] getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            } elseif {[regexp {^(SDFH|DFF|DLL)} $master]} {
                lappend sinks $iterm
            }
        }
    }
    list $nets $sinks
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
    get_property [get_pins [string map {\\ {}} [pin_name $iterm]]] arrival_max_rise
}

proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [arrival $iterm]}]
    }
    expr {$sum / [llength $iterms]}
}

proc net_arrival {net} {
    set driver [driver_of $net]
    expr {$driver eq "" ? 0.0 : [arrival $driver]}
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Taps are the nets of the ungated register tree, each with the arrival
# at its driver and the driver's place. The port net and the buffers of
# the held sinks are no taps.
proc taps_of {root} {
    set taps {}
    foreach net [lindex [tree_of $root] 0] {
        set driver [driver_of $net]
        if {$driver eq "" || [string match clock_tap_* [[$driver getInst] getName]]} {
            continue
        }
        lappend taps [list $net [net_arrival $net] {*}[centre [[$driver getInst] getBBox]]]
    }
    return $taps
}

# Connects a held sink's input to the tap whose arrival, plus the delay
# below that input, comes nearest the target. Distance costs 0.5 ps a
# micron, so that a sink takes a tap of its own neighbourhood and the
# wire to it adds little.
proc hang {input below target taps} {
    lassign [centre [[$input getInst] getBBox]] x y
    set best_cost 1e30
    foreach tap $taps {
        lassign $tap net time tap_x tap_y
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($::dbu)}]
        set cost     [expr {abs($time + $below - $target) + 0.5 * $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best      $net
        }
    }
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $best
    return $best
}

# ------------------------------------------------------------------
# Sinks held out of the trees
# ------------------------------------------------------------------

# The tree builder clusters macros and clock gates into a tree of their
# own, which left the gated registers and the macros far from the
# ungated registers. Both are taken off their clock nets here and hung
# on the finished register trees by arrival.
set macro_sinks {}
set gate_sinks  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set pins   {}
        set domain ""
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isOutputSignal]} {
                continue
            }
            set port [clock_port $net]
            if {$port in $clocks} {
                lappend pins $iterm
                set domain $port
            }
        }
        if {[llength $pins]} {
            lappend macro_sinks [list $inst $domain $pins]
        }
    } elseif {[string match ICG* [$master getName]]} {
        set clock_pin [$inst findITerm CLK]
        set domain    [clock_port [$clock_pin getNet]]
        if {$domain ni $clocks} {
            error "cts: clock gate [$inst getName] is clocked from '$domain'"
        }
        set driver [driver_of [$clock_pin getNet]]
        if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            error "cts: clock gate [$inst getName] follows another clock gate"
        }
        lappend gate_sinks [list $inst $domain [list $clock_pin]]
    }
}

# Each held sink gets a buffer of its own beside it, so that its tap
# sees one small load however far the sink is. A gate takes a BUFx4. A
# macro takes a BUFx12, since the two clock pins of a register file lie
# 30 um apart and a BUFx4 drove them at 80 ps of slew.
set gate_tap_master   [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set macro_tap_master  [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set held {}
foreach sink [concat $macro_sinks $gate_sinks] {
    lassign $sink inst domain pins
    set index  [llength $held]
    set master [expr {[[$inst getMaster] isBlock] ? $macro_tap_master : $gate_tap_master}]
    set buffer [odb::dbInst_create $block $master clock_tap_$index]
    set net    [odb::dbNet_create $block clock_tap_net_$index]
    $net setSigType CLOCK
    lassign [centre [[lindex $pins 0] getBBox]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    lappend held [list $inst $domain [$buffer findITerm A] $pins]
}

# The RTL's ICGx1 takes 70 ps into the root buffer of its tree, so
# each gate is sized up to the x4 of its own flavour.
set gated_nets {}
foreach sink $gate_sinks {
    lassign $sink inst domain pins
    regexp {_ASAP7_75t_(.)$} [[$inst getMaster] getName] -> flavour
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_$flavour]
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
}

# ------------------------------------------------------------------
# Register trees
# ------------------------------------------------------------------

# The platform's clock wire estimate is 51 ohm/um against 19 on M5, on
# which the trunks are routed.
set_wire_rc -clock -layer M5

set root_nets [lmap clock $clocks { [[$block findBTerm $clock] getNet] getName }]
clock_tree_synthesis \
    -root_buf               BUFx12_ASAP7_75t_L \
    -buf_list               BUFx12_ASAP7_75t_L \
    -sink_clustering_enable \
    -repair_clock_nets \
    -clk_nets               [join [concat $root_nets $gated_nets] " "]

# ------------------------------------------------------------------
# Root buffers
# ------------------------------------------------------------------

# The gates need a tap ahead of the tree's own root buffer. Hung on the
# port net, a gate's tree shared only the port with the rest of its
# clock, and the analysis took back none of the derate on the port's
# own delay (10.6 ps at FF on clk_fabric in run r10). The scan links
# between gated registers then missed the hold margin, at a cost of
# 1,298 hold buffers. A clock with gates therefore gets a buffer of its
# own between the port and the tree, whose net is the gates' earliest
# tap.
set root_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set core        [$block getCoreArea]
foreach clock [lsort -unique [lmap sink $gate_sinks { lindex $sink 1 }]] {
    set port     [$block findBTerm $clock]
    set port_net [$port getNet]
    set buffer   [odb::dbInst_create $block $root_master clock_root_$clock]
    set net      [odb::dbNet_create $block clock_root_net_$clock]
    $net setSigType CLOCK
    set x        [lindex [centre [$port getBBox]] 0]
    $buffer setLocation $x [expr {[$core yMax] - [$root_master getHeight]}]
    $buffer setPlacementStatus PLACED
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------
# Gate and macro scheduling
# ------------------------------------------------------------------

# Gated registers are brought level with the ungated ones, and macro
# clock pins are hung 30 ps ahead of the registers, which buys hold at
# the macro inputs with setup slack of the paths into the macros. The
# delay below the buffer of a held sink (for a gate, the gate and its
# own tree) is measured where the first pass hung it, and the second
# pass hangs it again with that delay.
set macro_lead 30.0

foreach clock $clocks {
    set register_sinks($clock) [lindex [tree_of [[$block findBTerm $clock] getNet]] 1]
    set mean($clock) [mean_arrival $register_sinks($clock)]
}

foreach sink $held {
    lassign $sink inst domain input pins
    set name [$inst getName]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set ends($name)   [lindex [tree_of [[$inst findITerm GCLK] getNet]] 1]
        set target($name) $mean($domain)
    } else {
        set ends($name)   $pins
        set target($name) [expr {$mean($domain) - $macro_lead}]
    }
    set below($name) 0.0
}

for {set pass 1} {$pass <= 2} {incr pass} {
    foreach clock $clocks {
        set taps($clock) [taps_of [[$block findBTerm $clock] getNet]]
    }
    foreach sink $held {
        lassign $sink inst domain input
        set name [$inst getName]
        set tap($name) [hang $input $below($name) $target($name) $taps($domain)]
    }
    estimate_parasitics -placement
    foreach sink $held {
        lassign $sink inst domain input
        set name [$inst getName]
        set below($name) [expr {[mean_arrival $ends($name)] - [arrival $input]}]
    }
}

set report [open $report_dir/6_cts_schedule.txt w]
puts $report [format "%-10s %12s %12s %12s" clock registers "mean (ps)" "spread (ps)"]
foreach clock $clocks {
    set times [lmap iterm $register_sinks($clock) { arrival $iterm }]
    set mean($clock) [mean_arrival $register_sinks($clock)]
    puts $report [format "%-10s %12d %12.1f %12.1f" $clock [llength $times] $mean($clock) \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}
puts $report ""
puts $report [format "%-60s %-10s %-30s %10s %10s" "held sink" clock tap "below (ps)" "offset (ps)"]
foreach sink $held {
    lassign $sink inst domain input
    set name [$inst getName]
    puts $report [format "%-60s %-10s %-30s %10.1f %10.1f" $name $domain [$tap($name) getName] \
        $below($name) [expr {[mean_arrival $ends($name)] - $mean($domain)}]]
}
close $report

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which
# the constraints find only once the tree is built.
detailed_placement

set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set cells_before [llength [$block getInsts]]
# Routing took 50 ps from the placement estimate of the worst paths on
# run r05, which the margin holds back. On run r06 this repair took 5
# minutes, mostly Vt swaps.
repair_timing -setup -setup_margin 50 -repair_tns 100 -verbose
set cells_setup  [llength [$block getInsts]]
repair_timing -hold  -hold_margin 10 -verbose
set cells_hold   [llength [$block getInsts]]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

set report [open $report_dir/6_cts.txt w]
puts $report "cells after the tree       $cells_before"
puts $report "added by setup repair      [expr {$cells_setup - $cells_before}]"
puts $report "added by hold repair       [expr {$cells_hold - $cells_setup}]"
close $report

report_clock_latency                                   >> $report_dir/6_cts.txt
report_clock_skew                                      >> $report_dir/6_cts.txt
report_worst_slack -max                                >> $report_dir/6_cts.txt
report_worst_slack -min                                >> $report_dir/6_cts.txt
report_tns                                             >> $report_dir/6_cts.txt
report_checks -path_delay max -group_path_count 5      >> $report_dir/6_cts.txt
report_checks -path_delay min -group_path_count 5      >> $report_dir/6_cts.txt

write_db $result_dir/6_cts.odb
