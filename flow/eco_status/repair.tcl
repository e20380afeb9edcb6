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

# No start cell may move. A start cell that the repair resizes stays at
# its own origin where its new master fits there over fillers only:
# those fillers are taken out and the cell is locked with the other
# start cells. One that does not fit takes its release master back, and
# the repair runs again, three rounds at most; a cell that the last
# round resizes and that does not fit keeps its release master. Run r16
# let two resized start cells move (0.6 and 0.8 um), which the ECO's
# targets do not allow.
proc start_resized_cells {} {
    set cells {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start $name] && [lindex [dict get $::start $name] 0] ne [master_of $inst]} {
            lappend cells $inst
        }
    }
    return $cells
}

# Returns the cells of the list whose box at their own origin overlaps
# only fillers or nothing and lies in the core, with the fillers that
# they overlap: {cells fillers}
proc fitting_in_place {cells} {
    set core [$::block getCoreArea]
    set boxes {}
    set blocked {}
    foreach inst $cells {
        set box [$inst getBBox]
        dict set boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
            dict set blocked [$inst getName] 1
        }
    }
    set fillers {}
    foreach other [$::block getInsts] {
        set other_box [$other getBBox]
        set other_name [$other getName]
        dict for {name box} $boxes {
            lassign $box x_low y_low x_high y_high
            if {$other_name eq $name || [$other_box xMin] >= $x_high || [$other_box xMax] <= $x_low
                || [$other_box yMin] >= $y_high || [$other_box yMax] <= $y_low} {
                continue
            }
            if {[[$other getMaster] isFiller]} {
                dict set fillers $other_name $other
            } else {
                dict set blocked $name 1
            }
        }
    }
    set fitting [lmap inst $cells { expr {[dict exists $blocked [$inst getName]] ? [continue] : $inst} }]
    list $fitting $fillers
}

set kept_in_place {}
set destroyed     {}
set reverted      {}
set fillers_under 0
for {set round 1} {$round <= 3} {incr round} {
    # The margins are the release's global-route ones, so that a
    # changed path ends with room for what routing takes.
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 50 -skip_buffer_removal -verbose
    repair_timing -hold -hold_margin 10 -skip_buffer_removal -verbose

    set resized [lmap inst [start_resized_cells] {
        expr {[dict exists $kept_in_place [$inst getName]] ? [continue] : $inst}
    }]
    lassign [fitting_in_place $resized] fitting fillers
    # Fillers are held during the repair, so a filler loses its flag
    # and its place in the held list before it goes.
    dict for {name filler} $fillers {
        dict set destroyed $filler 1
        $filler setDoNotTouch 0
        odb::dbInst_destroy $filler
        incr fillers_under
    }
    if {[dict size $fillers]} {
        set held_cells [lmap inst $held_cells { expr {[dict exists $destroyed $inst] ? [continue] : $inst} }]
    }
    foreach inst $fitting {
        dict set kept_in_place [$inst getName] [master_of $inst]
    }
    set misfits [lmap inst $resized { expr {$inst in $fitting ? [continue] : $inst} }]
    foreach inst $misfits {
        set name [$inst getName]
        lappend reverted "$name [master_of $inst] round $round"
        $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $start $name] 0]]
    }
    puts "repair: round $round, [llength $fitting] resized start cells kept in place, [llength $misfits] taken back"
    if {![llength $misfits]} {
        break
    }
}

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
# Hold guard
# ------------------------------------------------------------------

# Release 1.0's worst hold at FF is +1.357 ps, on slice 7's register
# file written from grad_data, and two more of those paths lie within
# 1 ps of it. The ECO's detailed route moves wires of untouched nets
# beside the changed ones, the clock trunk among them: in run r16 that
# took 0.075 ps from each of these paths, and the block's worst hold
# fell below release 1.0's. Every release endpoint whose FF hold slack
# is here below hold_guard_ps gets one buffer in front of it, so that
# the block's worst hold ends at least at release 1.0's. Those paths
# have over 260 ps of setup slack at SS.
set hold_guard_ps     2.4
set hold_guard_master BUFx2_ASAP7_75t_R
set hold_guards       {}
# An edit frees the path ends that find_timing_paths returned, so their
# endpoints and slacks are read first.
set guard_ends {}
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $hold_guard_ps \
                  -group_path_count 100 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
        lappend guard_ends [list [get_full_name $pin] [get_full_name [get_cells -of_objects $pin]] \
                                 [get_property $path slack]]
    }
}
foreach end $guard_ends {
    lassign $end pin_name inst_name slack
    set pin [get_pins $pin_name]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL" || ![dict exists $start [$inst getName]]} {
        continue
    }
    set index [llength $hold_guards]
    set net   [get_nets -of_objects $pin]
    lassign [location $inst] x y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $hold_guard_master -net $net -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_hold_guard_$index -net_name eco_hold_guard_net_$index
    lappend hold_guards [list $pin_name $slack]
}
global_connect

# ------------------------------------------------------------------
# Legalize
# ------------------------------------------------------------------

set fillers_removed [legalize_new_cells $start [dict keys $kept_in_place]]
set moved [moved_start_cells $start]
if {[llength $moved]} {
    error "repair: [llength $moved] start cells moved, first [lindex $moved 0]"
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
puts $report [format "%-36s %8d" "start cells moved" [llength $moved]]
puts $report [format "%-36s %8d" "resized start cells kept in place" [dict size $kept_in_place]]
puts $report [format "%-36s %8d" "resizes taken back (no room)" [llength $reverted]]
puts $report [format "%-36s %8d" "fillers under resized start cells" $fillers_under]
puts $report [format "%-36s %8d" "fillers removed for room" $fillers_removed]
puts $report [format "%-36s %8d" "hold guard buffers" [llength $hold_guards]]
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
puts $report "resizes taken back (name, master the repair chose, round)"
foreach entry $reverted {
    puts $report "  $entry"
}
puts $report "hold guard at $hold_guard_ps ps (endpoint, FF hold slack before in ps)"
foreach entry $hold_guards {
    puts $report [format "  %-72s %8.3f" {*}$entry]
}
close $report


write_db $eco_dir/6_repair.odb
puts "repair: setup [worst_slack -max] ps, hold [worst_slack -min] ps"
