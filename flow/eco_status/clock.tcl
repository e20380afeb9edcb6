# ------------------------------------------------------------------
# clock.tcl   new flops hung on leaves of the release trees
# ------------------------------------------------------------------

source flow/eco_status/procs.tcl

read_db $eco_dir/4_scan.odb
set_thread_count $threads

set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set start  [start_cells]

# ------------------------------------------------------------------
# Leaves
# ------------------------------------------------------------------

# A leaf is a net of the ungated register tree driven by one of the
# tree builder's buffers. The buffers of the held sinks (clock_tap_*)
# and the root buffers (clock_root_*) drive no leaf.
proc is_leaf {net} {
    set driver [driver_of $net]
    if {$driver eq ""} {
        return 0
    }
    set name [[$driver getInst] getName]
    expr {[string match BUF* [master_of [$driver getInst]]] && ![string match clock_tap_* $name]
          && ![string match clock_root_* $name] && [ungated $net]}
}

set registers {}
set leaf_ok   {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] || ![regexp {^(SDFH|DFFHQN)} [master_of $inst]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set key [$net getName]
    if {![dict exists $leaf_ok $key]} {
        dict set leaf_ok $key [expr {[is_leaf $net] ? [clock_port $net] : ""}]
    }
    set domain [dict get $leaf_ok $key]
    if {$domain ne ""} {
        dict lappend registers $domain [list {*}[location $inst] $net]
    }
}

set new_flops {}
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]] && [regexp {^(SDFH|DFFHQN)} [master_of $inst]]} {
        lappend new_flops $inst
    }
}
set new_flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops]

# ------------------------------------------------------------------
# Choice
# ------------------------------------------------------------------

# Each new flop takes the leaf of the nearest release register of its
# clock that has room. A leaf may grow to the largest register fanout
# that the tree builder gave a leaf of the same clock, so that no leaf
# drives more than the tree was built for; a flop whose nearest leaf is
# full goes to the leaf of the next register out.
proc register_fanout {net} {
    llength [lmap iterm [$net getITerms] {
        expr {![$iterm isOutputSignal] && [regexp {^(SDFH|DFFHQN)} [master_of [$iterm getInst]]] ? 1 : [continue]}
    }]
}

set fanout {}
foreach clock $clocks {
    foreach register [dict get $registers $clock] {
        set net [lindex $register 2]
        dict set fanout [$net getName] [list $clock [register_fanout $net]]
    }
}
foreach clock $clocks {
    set leaf_limit($clock) [tcl::mathfunc::max {*}[lmap {name entry} $fanout {
        expr {[lindex $entry 0] eq $clock ? [lindex $entry 1] : [continue]}
    }]]
}
set room {}
dict for {name entry} $fanout {
    lassign $entry clock count
    dict set room $name [expr {$leaf_limit($clock) - $count}]
}

set candidate_leaves 16
set choices {}
foreach inst $new_flops {
    set clock_net [[$inst findITerm CLK] getNet]
    set domain    [expr {$clock_net eq "NULL" ? "" : [clock_port $clock_net]}]
    if {$domain ni $clocks} {
        error "clock: new flop [$inst getName] is clocked from '$domain'"
    }
    lassign [location $inst] x y
    set near {}
    foreach register [dict get $registers $domain] {
        lassign $register register_x register_y net
        lappend near [list [expr {abs($register_x - $x) + abs($register_y - $y)}] $net]
    }
    set ranked {}
    foreach candidate [lsort -integer -index 0 $near] {
        lassign $candidate span net
        if {![dict exists $ranked [$net getName]]} {
            dict set ranked [$net getName] $span
        }
        if {[dict size $ranked] == $candidate_leaves} {
            break
        }
    }
    set chosen ""
    dict for {name span} $ranked {
        if {[dict get $room $name] > 0} {
            set chosen $name
            break
        }
    }
    if {$chosen eq ""} {
        error "clock: no leaf of $domain near [$inst getName] has room"
    }
    dict incr room $chosen -1
    set candidates([$inst getName]) $ranked
    dict set choices [$inst getName] [list $inst $domain $chosen $clock_net]
}

# ------------------------------------------------------------------
# Timing before
# ------------------------------------------------------------------

# The new flops are taken off the nets that they came on, so that those
# nets and the chosen leaves time as in the release. The arrivals at
# the release registers on the chosen leaves are read then and again
# once the flops hang on them, to measure the shift of the new load.
set start_pins [start_net_pins]
set changed    [changed_nets $start_pins]
read_timing $changed

proc sink_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [dict exists $::start [[$iterm getInst] getName]]} {
            lappend pins [string map {\\ {}} [pin_name $iterm]]
        }
    }
    return $pins
}

proc estimate {net} {
    if {$net ne "NULL"} {
        est::estimate_parasitic_net [get_nets [string map {\\ {}} [$net getName]]]
    }
}

set left {}
dict for {name choice} $choices {
    lassign $choice inst domain leaf old_net
    [$inst findITerm CLK] disconnect
    if {$old_net ne "NULL"} {
        dict set left [$old_net getName] $old_net
    }
}
dict for {name net} $left {
    estimate $net
}
sta::delays_invalid

# The candidate leaves are measured on the placement estimate too, which
# they carry once a new flop hangs on them, so that the shift is that of
# the new load and not the change from extraction to estimate.
set leaves_seen {}
foreach name [array names candidates] {
    foreach leaf [dict keys $candidates($name)] {
        dict set leaves_seen $leaf 1
    }
}
foreach leaf [dict keys $leaves_seen] {
    estimate [$block findNet $leaf]
}
sta::delays_invalid
foreach leaf [dict keys $leaves_seen] {
    foreach pin [sink_pins [$block findNet $leaf]] {
        foreach corner {slow fast} {
            set before($pin,$corner) [clock_arrival $pin $corner]
        }
    }
}

# ------------------------------------------------------------------
# Hang
# ------------------------------------------------------------------

dict for {name choice} $choices {
    lassign $choice inst domain leaf
    [$inst findITerm CLK] connect [$block findNet $leaf]
}
foreach leaf [lsort -unique [lmap {name choice} $choices { lindex $choice 2 }]] {
    estimate [$block findNet $leaf]
}
sta::delays_invalid

# Largest change of early or late arrival at a release register of a
# leaf, at either corner
proc leaf_shift {leaf} {
    set worst 0.0
    set worst_pin ""
    foreach pin [sink_pins [$::block findNet $leaf]] {
        foreach corner {slow fast} {
            lassign $::before($pin,$corner) early_before late_before
            lassign [clock_arrival $pin $corner] early late
            foreach shift [list [expr {$early - $early_before}] [expr {$late - $late_before}]] {
                if {abs($shift) > abs($worst)} {
                    set worst     $shift
                    set worst_pin "$pin ($corner)"
                }
            }
        }
    }
    list $worst $worst_pin
}

proc new_on {leaf} {
    lmap {name choice} $::choices { expr {[lindex $choice 2] eq $leaf ? $name : [continue]} }
}

# A leaf whose release registers move by more than $shift_limit ps
# hands its farthest new flop to the next leaf out that has room and
# moves less, one flop a leaf in each round. The release's hold margins
# at the SRAMs and on scan links are a few ps, so the limit is small.
# The estimate of a changed net does not reach the delay calculator by
# itself, so every round recalculates the delays.
set shift_limit 3.0
set moves       0
set settled     {}
for {set round 0} {$round < 12} {incr round} {
    sta::delays_invalid
    set over {}
    foreach leaf [lsort -unique [lmap {name choice} $choices { lindex $choice 2 }]] {
        set shift_of($leaf) [lindex [leaf_shift $leaf] 0]
        if {$leaf ni $settled && abs($shift_of($leaf)) > $shift_limit} {
            lappend over [list $leaf [expr {abs($shift_of($leaf))}]]
        }
    }
    if {![llength $over]} {
        break
    }
    set receiving {}
    foreach entry [lsort -real -decreasing -index 1 $over] {
        lassign $entry worst_leaf worst_shift
        set moved 0
        foreach name [lsort -command {apply {{a b} {
            set span_a [dict get $::candidates($a) [lindex [dict get $::choices $a] 2]]
            set span_b [dict get $::candidates($b) [lindex [dict get $::choices $b] 2]]
            expr {$span_b - $span_a}
        }}} [new_on $worst_leaf]] {
            foreach target [dict keys $candidates($name)] {
                set target_shift [expr {[info exists shift_of($target)] ? abs($shift_of($target)) : 0.0}]
                if {$target eq $worst_leaf || [dict get $room $target] <= 0 || $target in $receiving
                    || [lsearch -index 0 $over $target] >= 0 || $target_shift >= $shift_limit} {
                    continue
                }
                lassign [dict get $choices $name] inst domain leaf old_net
                set clock_pin [$inst findITerm CLK]
                $clock_pin disconnect
                $clock_pin connect [$block findNet $target]
                dict set choices $name [list $inst $domain $target $old_net]
                dict incr room $target -1
                dict incr room $worst_leaf
                estimate [$block findNet $target]
                estimate [$block findNet $worst_leaf]
                lappend receiving $target
                set moved 1
                incr moves
                break
            }
            if {$moved} {
                break
            }
        }
        if {!$moved} {
            lappend settled $worst_leaf
        }
    }
}
sta::delays_invalid

# The nets that the flops left must be the release's again, or empty
# new nets, which are removed
set start_pins_now [net_pins_of $block]
dict for {name net} $left {
    if {[dict exists $start_pins $name]} {
        if {[dict get $start_pins_now $name] ne [dict get $start_pins $name]} {
            error "clock: net $name, which new flops left, differs from the release's"
        }
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    } else {
        error "clock: new net $name still has pins once the new flops left it"
    }
}

# ------------------------------------------------------------------
# Timing after
# ------------------------------------------------------------------

set touched [lsort -unique [lmap {name choice} $choices { lindex $choice 2 }]]
set shift_max 0.0
set shift_pin ""
set leaf_shifts {}
foreach leaf $touched {
    lassign [leaf_shift $leaf] shift pin
    if {abs($shift) >= abs($shift_max)} {
        set shift_max $shift
        set shift_pin $pin
    }
    lappend leaf_shifts [list $leaf [llength [sink_pins [$block findNet $leaf]]] [llength [new_on $leaf]] $shift]
}

# Release registers of each clock, ungated and gated alike
proc summary {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    list [lindex $sorted 0] $mean [lindex $sorted end]
}

foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFFHQN)} [master_of $inst]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set domain    [clock_port [$clock_pin getNet]]
    if {$domain ni $clocks} {
        continue
    }
    set kind [expr {[dict exists $start [$inst getName]] ? "release" : "new"}]
    set pin  [string map {\\ {}} [pin_name $clock_pin]]
    foreach corner {slow fast} {
        lassign [clock_arrival $pin $corner] early late
        lappend arrivals($domain,$kind,$corner,early) $early
        lappend arrivals($domain,$kind,$corner,late)  $late
        set arrival($pin,$corner) [list $early $late]
    }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set report [open $eco_report_dir/5_clock.txt w]
puts $report [format "%-36s %8d" "new flops hung on leaves" [dict size $choices]]
puts $report [format "%-36s %8d" "leaves that took new flops" [llength $touched]]
puts $report [format "%-36s %8d" "moves to leaves that shift less" $moves]
puts $report [format "%-36s %8.1f" "shift limit (ps)" $shift_limit]
puts $report [format "%-36s %8d" "leaves over the limit, no way out" [llength $settled]]
foreach clock $clocks {
    puts $report [format "%-36s %8d" "$clock leaf fanout limit" $leaf_limit($clock)]
}
puts $report [format "%-36s %8.1f" "largest shift at a release register" $shift_max]
puts $report "  at $shift_pin"
puts $report ""
puts $report "Clock arrival in ps, min / mean / max over the registers of each kind,"
puts $report "early and late, with the release's extracted parasitics on untouched"
puts $report "nets and the placement estimate on the changed ones."
puts $report ""
puts $report [format "%-11s %-6s %-8s %-6s %26s %26s %8s" clock corner kind edge \
    "release min/mean/max" "new min/mean/max" "skew"]
foreach clock $clocks {
    foreach corner {slow fast} {
        foreach edge {early late} {
            if {![info exists arrivals($clock,new,$corner,$edge)]} {
                continue
            }
            lassign [summary $arrivals($clock,release,$corner,$edge)] release_min release_mean release_max
            lassign [summary $arrivals($clock,new,$corner,$edge)] new_min new_mean new_max
            set all [concat $arrivals($clock,release,$corner,$edge) $arrivals($clock,new,$corner,$edge)]
            lassign [summary $all] all_min all_mean all_max
            puts $report [format "%-11s %-6s %-8s %-6s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" \
                $clock $corner registers $edge $release_min $release_mean $release_max \
                $new_min $new_mean $new_max [expr {$all_max - $all_min}]]
        }
    }
}
puts $report ""
puts $report "Skew is the spread of the release and new registers together; the"
puts $report "release's own spread is max minus min of its column."
puts $report ""
puts $report [format "%-52s %-10s %-28s %8s %17s %17s" "new flop" clock leaf "near um" \
    "SS early/late" "FF early/late"]
dict for {name choice} $choices {
    lassign $choice inst domain leaf
    set pin [string map {\\ {}} [pin_name [$inst findITerm CLK]]]
    puts $report [format "%-52s %-10s %-28s %8.1f %8.1f %8.1f %8.1f %8.1f" $name $domain \
        $leaf [expr {[dict get $candidates($name) $leaf] / double($dbu)}] {*}$arrival($pin,slow) {*}$arrival($pin,fast)]
}
puts $report ""
puts $report [format "%-40s %8s %8s %12s" leaf release new "shift (ps)"]
foreach entry [lsort -real -decreasing -index 3 $leaf_shifts] {
    puts $report [format "%-40s %8d %8d %12.1f" {*}$entry]
}
close $report

write_db $eco_dir/5_clock.odb
puts "clock: [dict size $choices] new flops on [llength $touched] leaves, largest shift at a release register $shift_max ps"
