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

# The clk_fabric tree is small: 16 leaves of about 8 registers under
# four branch nets. Run r16 hung its 80 new flops on those leaves, and
# one leaf's edge reached 64.5 ps at a register's clock pin, over the
# 60 ps limit. So the new clk_fabric flops get leaves of their own (see
# New clk_fabric leaves below) and only the new clk_core flops take
# existing leaves here.
set own_leaf_clocks {clk_fabric}

set candidate_leaves 16
set choices {}
set own_leaf_flops {}
foreach inst $new_flops {
    set clock_net [[$inst findITerm CLK] getNet]
    set domain    [expr {$clock_net eq "NULL" ? "" : [clock_port $clock_net]}]
    if {$domain ni $clocks} {
        error "clock: new flop [$inst getName] is clocked from '$domain'"
    }
    if {$domain in $own_leaf_clocks} {
        lappend own_leaf_flops [list $inst $domain $clock_net]
        continue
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
# New clk_fabric leaves: plan
# ------------------------------------------------------------------

# Each new flop of an own-leaf clock belongs to the branch net above the
# leaf of its nearest release register. A branch's new flops are halved
# across the longer side of their box until no part holds more than
# the limit, and each part gets a leaf buffer of the master
# that drives the branch's leaves, on the branch net, at the part's
# centre. A part may hold as many registers as the tree builder gave a
# leaf of the same clock. The release's leaves keep their loads, and
# each branch net takes one buffer input more for each part.

proc branch_of {leaf_net} {
    set driver [[driver_of $leaf_net] getInst]
    set input  [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        error "clock: leaf driver [$driver getName] has no input net"
    }
    list [$input getNet] [master_of $driver]
}

proc split_part {insts limit} {
    if {[llength $insts] <= $limit} {
        return [list $insts]
    }
    set xs [lmap inst $insts { lindex [location $inst] 0 }]
    set ys [lmap inst $insts { lindex [location $inst] 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set keyed  [lmap inst $insts { list [lindex [location $inst] $axis] [$inst getName] $inst }]
    set sorted [lmap entry [lsort -integer -index 0 [lsort -index 1 $keyed]] { lindex $entry 2 }]
    set half   [expr {[llength $sorted] / 2}]
    concat [split_part [lrange $sorted 0 [expr {$half - 1}]] $limit] \
           [split_part [lrange $sorted $half end] $limit]
}

set branch_flops  {}
set branch_master {}
foreach entry $own_leaf_flops {
    lassign $entry inst domain
    lassign [location $inst] x y
    set nearest ""
    set nearest_span 0
    foreach register [dict get $registers $domain] {
        lassign $register register_x register_y net
        set span [expr {abs($register_x - $x) + abs($register_y - $y)}]
        if {$nearest eq "" || $span < $nearest_span} {
            set nearest      $net
            set nearest_span $span
        }
    }
    if {$nearest eq ""} {
        error "clock: no release register of $domain for [$inst getName]"
    }
    lassign [branch_of $nearest] branch master
    dict lappend branch_flops [$branch getName] $inst
    dict set branch_master [$branch getName] $master
    dict set branch_limit [$branch getName] $leaf_limit($domain)
}
set branches [lsort [dict keys $branch_flops]]

# Release registers on the leaves of those branches
proc branch_sink_pins {branch_name} {
    set pins {}
    foreach iterm [[$::block findNet $branch_name] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set output [[$iterm getInst] findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend pins {*}[sink_pins [$output getNet]]
        }
    }
    return $pins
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
foreach entry $own_leaf_flops {
    lassign $entry inst domain old_net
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

# The branch nets of the new leaves likewise
foreach branch_name $branches {
    estimate [$block findNet $branch_name]
}
sta::delays_invalid
foreach branch_name $branches {
    foreach pin [branch_sink_pins $branch_name] {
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

# ------------------------------------------------------------------
# New clk_fabric leaves: build
# ------------------------------------------------------------------

set own_leaves  {}
set part_index  0
foreach branch_name $branches {
    set branch [$block findNet $branch_name]
    set master [[ord::get_db] findMaster [dict get $branch_master $branch_name]]
    foreach part [split_part [dict get $branch_flops $branch_name] [dict get $branch_limit $branch_name]] {
        set buffer [odb::dbInst_create $block $master eco_clkbuf_fabric_$part_index]
        set net    [odb::dbNet_create $block eco_clknet_fabric_$part_index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $branch
        [$buffer findITerm Y] connect $net
        set xs {}
        set ys {}
        foreach inst $part {
            [$inst findITerm CLK] connect $net
            lassign [location $inst] x y
            lappend xs $x
            lappend ys $y
        }
        set centre_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set centre_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $buffer setLocation [expr {$centre_x - [$master getWidth] / 2}] [expr {$centre_y - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        lappend own_leaves [list [$buffer getName] [$net getName] $branch_name [llength $part]]
        incr part_index
    }
}
global_connect
set own_fillers_removed [expr {[llength $own_leaves] ? [legalize_new_cells $start] : 0}]

foreach entry $own_leaves {
    lassign $entry buffer_name net_name branch_name
    estimate [$block findNet $net_name]
    estimate [$block findNet $branch_name]
}
sta::delays_invalid

# Largest change at a release register under the branches, and the
# distance of each new leaf buffer from its part's centre after
# legalization
set own_shift_max 0.0
set own_shift_pin ""
foreach branch_name $branches {
    foreach pin [branch_sink_pins $branch_name] {
        foreach corner {slow fast} {
            lassign $before($pin,$corner) early_before late_before
            lassign [clock_arrival $pin $corner] early late
            foreach shift [list [expr {$early - $early_before}] [expr {$late - $late_before}]] {
                if {abs($shift) > abs($own_shift_max)} {
                    set own_shift_max $shift
                    set own_shift_pin "$pin ($corner)"
                }
            }
        }
    }
}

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
puts $report [format "%-36s %8d" "new flops on new leaves" [llength $own_leaf_flops]]
puts $report [format "%-36s %8d" "new leaf buffers" [llength $own_leaves]]
puts $report [format "%-36s %8d" "fillers removed for them" $own_fillers_removed]
puts $report [format "%-36s %8.1f" "largest shift under their branches" $own_shift_max]
puts $report "  at $own_shift_pin"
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
puts $report [format "%-24s %-24s %-28s %6s %8s" "new leaf buffer" net branch flops "from um"]
foreach entry $own_leaves {
    lassign $entry buffer_name net_name branch_name count
    set buffer [$block findInst $buffer_name]
    set xs {}
    set ys {}
    foreach iterm [[$block findNet $net_name] getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [location [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
        }
    }
    lassign [location $buffer] buffer_x buffer_y
    set span [expr {(abs($buffer_x - [tcl::mathop::+ {*}$xs] / double([llength $xs]))
                     + abs($buffer_y - [tcl::mathop::+ {*}$ys] / double([llength $ys]))) / $dbu}]
    puts $report [format "%-24s %-24s %-28s %6d %8.1f" $buffer_name $net_name $branch_name $count $span]
}
puts $report ""
puts $report [format "%-52s %-10s %-24s %17s %17s" "new flop on a new leaf" clock leaf "SS early/late" "FF early/late"]
foreach entry $own_leaf_flops {
    lassign $entry inst domain
    set clock_pin [$inst findITerm CLK]
    set pin [string map {\\ {}} [pin_name $clock_pin]]
    puts $report [format "%-52s %-10s %-24s %8.1f %8.1f %8.1f %8.1f" [$inst getName] $domain \
        [[$clock_pin getNet] getName] {*}$arrival($pin,slow) {*}$arrival($pin,fast)]
}
puts $report ""
puts $report [format "%-40s %8s %8s %12s" leaf release new "shift (ps)"]
foreach entry [lsort -real -decreasing -index 3 $leaf_shifts] {
    puts $report [format "%-40s %8d %8d %12.1f" {*}$entry]
}
close $report

write_db $eco_dir/5_clock.odb
puts "clock: [dict size $choices] new flops on [llength $touched] leaves, largest shift at a release register $shift_max ps;\
 [llength $own_leaf_flops] on [llength $own_leaves] new leaves, largest shift under their branches $own_shift_max ps"
