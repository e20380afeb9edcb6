# ------------------------------------------------------------------
# repair.tcl   setup and hold repair of the changed paths
# ------------------------------------------------------------------

source flow/eco_status/procs.tcl

read_db $eco_dir/5_clock.odb
set_thread_count $threads

set block       [ord::get_db_block]
set start       [start_cells]
set start_pins  [start_net_pins]
set changed     [changed_nets $start_pins]
read_timing $changed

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

proc cell_masters {} {
    set masters {}
    foreach inst [$::block getInsts] {
        dict set masters [$inst getName] [master_of $inst]
    }
    return $masters
}

# Data pins of the changed paths: the inputs of new registers, the
# scan inputs that were relinked, and every register input on a
# changed net
proc changed_endpoints {changed} {
    set pins {}
    foreach name $changed {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] && [regexp {^(SDFH|DFFHQN|DLL)} [master_of $inst]]
                && [[$iterm getMTerm] getName] in {D SI}} {
                lappend pins [string map {\\ {}} [pin_name $iterm]]
            }
        }
    }
    lsort -unique $pins
}

proc worst_at {pins side} {
    set worst ""
    set worst_pin ""
    foreach pin $pins {
        set slack [get_property [get_pins $pin] slack_$side]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
            set worst     $slack
            set worst_pin $pin
        }
    }
    list $worst $worst_pin
}

# ------------------------------------------------------------------
# Scope
# ------------------------------------------------------------------

# Only new cells, the cells with a pin on a changed net and the changed
# nets may be edited. Every other start cell and every untouched net is
# held, so that the repair cannot reach a path that the ECO did not
# change. A held load pin stops a buffer in front of it (RSZ-3006), so
# the start cells on changed nets stay free, and any of them that the
# repair resizes is listed.
#
# A release register hung on a leaf that took new flops is clocked a
# little later than in the release, so the paths into it changed too,
# and its data nets are free for hold buffers.
set changed_set {}
foreach name $changed {
    dict set changed_set $name 1
}
set capture_nets {}
foreach name $changed {
    set net [$block findNet $name]
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFFHQN)} [master_of $inst]]} {
            foreach pin {D SI} {
                set data [$inst findITerm $pin]
                if {$data ne "NULL" && [$data getNet] ne "NULL"} {
                    dict set capture_nets [[$data getNet] getName] 1
                }
            }
        }
    }
}
foreach name [dict keys $capture_nets] {
    dict set changed_set $name 1
}
set touched_cells {}
foreach name [dict keys $changed_set] {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        dict set touched_cells [[$iterm getInst] getName] 1
    }
}
# Flags that the release set itself stay as they are.
set held_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && ![dict exists $touched_cells $name] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && ![dict exists $changed_set [$net getName]]
        && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}

set endpoints      [changed_endpoints [dict keys $changed_set]]
set slack_before   [slack_figures]
set changed_before [list [worst_at $endpoints max] [worst_at $endpoints min]]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $eco_report_dir/6_repair_before.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $eco_report_dir/6_repair_before.txt
set masters_before [cell_masters]

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# On a routed block repair_timing estimates the changed nets from the
# stored guides, which miss pins of some nets, and it stops with
# RSZ-0074, as in the release's ECO. The block is reported as unrouted
# for the repair, so that changed nets are estimated from placement.
rename design_is_routed design_is_routed_saved
proc design_is_routed {args} {
    return 0
}

# The margins are the release's global-route ones, so that a changed
# path ends with room for what routing takes.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 50 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 10 -skip_buffer_removal -verbose

rename design_is_routed ""
rename design_is_routed_saved design_is_routed

# The hold flags belong to the repair only
foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach inst $held_cells {
    $inst setDoNotTouch 0
}

# ------------------------------------------------------------------
# Legalize
# ------------------------------------------------------------------

set fillers_removed [legalize_new_cells $start]
# Only a start cell that the repair resized may move
set moved [moved_start_cells $start]
set moved_unsized [lmap name $moved {
    expr {[lindex [dict get $start $name] 0] eq [master_of [$block findInst $name]] ? $name : [continue]}
}]
if {[llength $moved_unsized]} {
    error "repair: [llength $moved_unsized] start cells moved, first [lindex $moved_unsized 0]"
}
estimate_parasitics -placement
foreach corner {slow fast} {
    if {$spef_dir ne "none"} {
        read_spef -corner $corner $spef_dir/7_route_$corner.spef
    }
}
set changed [changed_nets $start_pins]
foreach name $changed {
    est::estimate_parasitic_net [get_nets [string map {\\ {}} $name]]
}
sta::delays_invalid

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set endpoints     [changed_endpoints [concat $changed [dict keys $capture_nets]]]
set slack_after   [slack_figures]
set changed_after [list [worst_at $endpoints max] [worst_at $endpoints min]]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $eco_report_dir/6_repair_after.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $eco_report_dir/6_repair_after.txt

set masters_after [cell_masters]
set start_resized {}
set added   {}
set resized {}
dict for {name master} $masters_after {
    if {![dict exists $masters_before $name]} {
        dict incr added $master
    } elseif {[dict get $masters_before $name] ne $master} {
        dict incr resized $master
        if {[dict exists $start $name]} {
            lappend start_resized "$name [dict get $masters_before $name] $master"
        }
    }
}
set slvt [lmap {name master} $masters_after { expr {[string match *_ASAP7_75t_SL $master] ? $name : [continue]} }]
if {[llength $slvt]} {
    error "repair: [llength $slvt] SLVT cells, first [lindex $slvt 0]"
}

# Release figures from its ECO report, on the flow's extraction
set release {}
if {[file exists $report_dir/7_eco.txt]} {
    set release_file [open $report_dir/7_eco.txt]
    foreach line [split [read $release_file] \n] {
        if {[regexp {^(setup|hold) (WNS|TNS) (slow|fast)\s+\S+\s+(\S+)$} $line -> side kind corner value]} {
            dict set release "$side $kind $corner" $value
        }
    }
    close $release_file
}

set report [open $eco_report_dir/6_repair.txt w]
puts $report [format "%-36s %8d" "cells held (start cells)" [llength $held_cells]]
puts $report [format "%-36s %8d" "nets held (untouched)" [llength $held_nets]]
puts $report [format "%-36s %8d" "changed nets" [llength $changed]]
puts $report [format "%-36s %8d" "data nets of reclocked registers" [dict size $capture_nets]]
puts $report [format "%-36s %8d" "changed endpoints" [llength $endpoints]]
puts $report [format "%-36s %8d" "cells added" [tcl::mathop::+ 0 {*}[dict values $added]]]
puts $report [format "%-36s %8d" "cells resized" [tcl::mathop::+ 0 {*}[dict values $resized]]]
puts $report [format "%-36s %8d" "  of which start cells" [llength $start_resized]]
puts $report [format "%-36s %8d" "start cells free to change" [dict size $touched_cells]]
puts $report [format "%-36s %8d" "start cells moved (resized)" [llength $moved]]
puts $report [format "%-36s %8d" "fillers removed for room" $fillers_removed]
puts $report ""
puts $report "Slack in ps. Release is its ECO report on the flow's extraction. Before"
puts $report "and after are this step's, with the release's extraction on untouched"
puts $report "nets and the placement estimate on changed ones."
puts $report ""
puts $report [format "%-20s %10s %10s %10s" "" release before after]
set labels {}
foreach corner {slow fast} {
    foreach label {"setup WNS" "setup TNS" "hold WNS" "hold TNS"} {
        lappend labels "$label $corner"
    }
}
foreach label $labels before $slack_before after $slack_after {
    set release_value [expr {[dict exists $release $label] ? [dict get $release $label] : "-"}]
    puts $report [format "%-20s %10s %10.1f %10.1f" $label $release_value $before $after]
}
puts $report ""
puts $report "worst at the changed endpoints (ps, pin)"
puts $report [format "  setup before  %8.1f  %s" {*}[lindex $changed_before 0]]
puts $report [format "  setup after   %8.1f  %s" {*}[lindex $changed_after 0]]
puts $report [format "  hold before   %8.1f  %s" {*}[lindex $changed_before 1]]
puts $report [format "  hold after    %8.1f  %s" {*}[lindex $changed_after 1]]
puts $report ""
puts $report "added cells"
dict for {master count} $added {
    puts $report [format "  %-32s %6d" $master $count]
}
puts $report "resized to"
dict for {master count} $resized {
    puts $report [format "  %-32s %6d" $master $count]
}
puts $report "start cells resized (name, before, after)"
foreach entry $start_resized {
    puts $report "  $entry"
}
close $report


write_db $eco_dir/6_repair.odb
puts "repair: setup [worst_slack -max] ps, hold [worst_slack -min] ps"
