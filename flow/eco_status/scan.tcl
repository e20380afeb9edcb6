# ------------------------------------------------------------------
# scan.tcl   new flops to scan flops on the release chains
# ------------------------------------------------------------------

source flow/eco_status/procs.tcl

read_db $eco_dir/3_place.odb
set_thread_count $threads

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set start  [start_cells]

# ------------------------------------------------------------------
# Release chains
# ------------------------------------------------------------------

# The chains are walked in the database and must match the release's
# chain report flop for flop, so that the ECO starts from the chains
# that the release shifted.
set release_lists {}
set report_file [open $start_chains]
foreach line [split [read $report_file] \n] {
    if {[regexp {^chain (\d+)  scan_in} $line -> index]} {
        set members {}
    } elseif {[regexp {^chain (\d+)  scan_out} $line -> index]} {
        lappend release_lists $members
    } elseif {[regexp {^  (\S+)$} $line -> name] && ![string match scan_lockup_* $name]} {
        lappend members $name
    } elseif {[regexp {^strip width\s+(.*)$} $line -> strip_text]} {
    }
}
close $report_file
if {[llength $release_lists] != $chain_count} {
    error "scan: $start_chains lists [llength $release_lists] chains"
}

set order     {}
set feeders   {}
set tail_pins {}
for {set i 0} {$i < $chain_count} {incr i} {
    lassign [walk_chain $i] elements reached tail_pin
    if {$reached ne "scan_in\[$i\]"} {
        error "scan: chain $i of 3_place.odb ends at '$reached'"
    }
    set flops [lmap inst $elements {
        expr {[string match SDFH* [master_of $inst]] ? [$inst getName] : [continue]}
    }]
    if {$flops ne [lindex $release_lists $i]} {
        error "scan: chain $i of 3_place.odb differs from $start_chains"
    }

    # The net into each scan input, keyed by the link's source, so
    # that a source keeps its own link net and hold buffers where its
    # successor changes.
    dict set feeders scan_in_$i [[scan_input_pin [lindex $elements 0]] getNet]
    for {set k 0} {$k < [llength $elements] - 1} {incr k} {
        dict set feeders [[lindex $elements $k] getName] \
            [[scan_input_pin [lindex $elements [expr {$k + 1}]]] getNet]
    }
    dict set feeders [[lindex $elements end] getName] [$tail_pin getNet]
    lappend tail_pins $tail_pin
    lappend order {*}$elements
}

# ------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------

# New flops become the SDFH of the same drive and flavour under the
# same name, as scan_swap.tcl does in the release. SI is stitched below.
set scan_enable_port [[$block findBTerm scan_en] getNet]
set new_flops {}
set kept      {}
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [master_of $inst]
    if {[dict exists $start $name] || ![regexp {^(DFF|SDF|DLL|DHL|ICG)} $master]} {
        continue
    }
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R)$} $master -> drive flavour]} {
        error "scan: new sequential cell $name is a $master"
    }
    if {[is_synchronizer $name]} {
        lappend kept $name
        continue
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set place  [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}] $name]
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$place
    $scan_inst setPlacementStatus PLACED
    foreach pin {D CLK QN} {
        if {[dict get $nets $pin] ne "NULL"} {
            [$scan_inst findITerm $pin] connect [dict get $nets $pin]
        }
    }
    if {[dict get $nets QN] eq "NULL"} {
        set net [odb::dbNet_create $block eco_scan_q_[llength $new_flops]]
        [$scan_inst findITerm QN] connect $net
    }
    lappend new_flops $scan_inst
}
if {![llength $new_flops]} {
    error "scan: 3_place.odb holds no new flop"
}

# ------------------------------------------------------------------
# Insertion
# ------------------------------------------------------------------

proc domain_of {inst} {
    if {[string match DLL* [master_of $inst]]} {
        return lockup
    }
    clock_port [[$inst findITerm CLK] getNet]
}

set domains   [lmap inst $order { domain_of $inst }]
set locations [lmap inst $order { location $inst }]

# Each new flop goes into the link, between two flops of its own clock,
# that its detour lengthens least. Links on either side of the lockup
# latch are left out, so that it stays the only change of clock.
set inserted {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops] {
    set domain [domain_of $inst]
    if {$domain ni $clocks} {
        error "scan: new flop [$inst getName] is clocked from '$domain'"
    }
    set here      [location $inst]
    set best_cost ""
    for {set k 0} {$k < [llength $order] - 1} {incr k} {
        if {[lindex $domains $k] ne $domain || [lindex $domains $k+1] ne $domain} {
            continue
        }
        set before [lindex $locations $k]
        set after  [lindex $locations $k+1]
        set cost   [expr {[distance $before $here] + [distance $here $after] - [distance $before $after]}]
        if {$best_cost eq "" || $cost < $best_cost} {
            set best_cost $cost
            set best      $k
        }
    }
    if {$best_cost eq ""} {
        error "scan: no link of $domain for [$inst getName]"
    }
    set order     [linsert $order     $best+1 $inst]
    set domains   [linsert $domains   $best+1 $domain]
    set locations [linsert $locations $best+1 $here]
    lappend inserted [list [$inst getName] [[lindex $order $best] getName] [[lindex $order $best+2] getName] \
        [expr {$best_cost / double($dbu)}]]
}

# ------------------------------------------------------------------
# Cut
# ------------------------------------------------------------------

# The chains are cut from the one order again with the release's rule,
# so that they stay balanced to one flop. Each boundary moves along the
# order, and only the links at the boundaries change.
set total  [llength [lsearch -all -not $domains lockup]]
set base   [expr {$total / $chain_count}]
set extra  [expr {$total % $chain_count}]
set chains {}
set members {}
set flop_count 0
set index 0
foreach inst $order domain $domains {
    set length [expr {$base + ($index < $extra ? 1 : 0)}]
    if {$domain ne "lockup" && $flop_count == $length} {
        lappend chains $members
        set members {}
        set flop_count 0
        incr index
    }
    lappend members $inst
    if {$domain ne "lockup"} {
        incr flop_count
    }
}
lappend chains $members
foreach members $chains {
    if {[string match DLL* [master_of [lindex $members 0]]] || [string match DLL* [master_of [lindex $members end]]]} {
        error "scan: a chain boundary falls on the lockup latch"
    }
}

# ------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------

proc source_key {source} {
    expr {[string match *dbBTerm* $source] ? "scan_in_[regsub -all {\D} [$source getName] {}]" : [$source getName]}
}

proc output_net {inst} {
    [$inst findITerm [expr {[string match DLL* [master_of $inst]] ? "Q" : "QN"}]] getNet
}

# A link that already comes from the right source stays as routed. A
# changed link takes the net that its source fed before, and a new
# flop's own output where it fed none.
set kept_links    0
set changed_links {}
set used_feeders  {}
proc link {source_key source_inst pin} {
    global kept_links changed_links used_feeders feeders
    set net [$pin getNet]
    if {$net ne "NULL"} {
        set current [link_source $net]
        if {$current ne "" && [source_key $current] eq $source_key} {
            incr kept_links
            return
        }
    }
    if {[dict exists $feeders $source_key] && $source_key ni $used_feeders} {
        set target [dict get $feeders $source_key]
        lappend used_feeders $source_key
    } else {
        set target [output_net $source_inst]
    }
    if {$net ne "NULL"} {
        $pin disconnect
    }
    $pin connect $target
    lappend changed_links [list $source_key [pin_name $pin]]
}

set index 0
foreach members $chains {
    set previous_key  scan_in_$index
    set previous_inst ""
    foreach inst $members {
        link $previous_key $previous_inst [scan_input_pin $inst]
        set previous_key  [$inst getName]
        set previous_inst $inst
    }
    link $previous_key $previous_inst [lindex $tail_pins $index]
    incr index
}

# Scan enable of a new flop: the enable net of the nearest release
# flop along the chain, a branch of the scan_en buffer tree
foreach inst $new_flops {
    set position [lsearch -exact $order $inst]
    for {set step 1} {$step < [llength $order]} {incr step} {
        foreach neighbour [list [lindex $order $position-$step] [lindex $order $position+$step]] {
            if {$neighbour ne "" && [string match SDFH* [master_of $neighbour]]
                && [dict exists $start [$neighbour getName]]} {
                [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
                break
            }
        }
        if {[[$inst findITerm SE] getNet] ne "NULL"} {
            break
        }
    }
}

# No link net may be left without a load
set dead {}
dict for {key net} $feeders {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        lappend dead [$net getName]
    }
}
if {[llength $dead]} {
    error "scan: link nets left without a load: $dead"
}

# ------------------------------------------------------------------
# Legalize
# ------------------------------------------------------------------

# An SDFH is wider than its DFFHQN, so the new flops are legalized
# with every start cell locked.
global_connect
set fillers_removed [legalize_new_cells $start]
set moved [moved_start_cells $start]
if {[llength $moved]} {
    error "scan: [llength $moved] start cells moved, first [lindex $moved 0]"
}

# ------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------

# Each chain is walked back from scan_out in the edited database,
# independently of the lists above.
set problems 0
set traced   {}
set walked_chains {}
for {set i 0} {$i < $chain_count} {incr i} {
    lassign [walk_chain $i] elements reached
    if {$reached ne "scan_in\[$i\]"} {
        puts "chain $i: trace from scan_out\[$i\] ends at '$reached'"
        incr problems
    }
    if {$elements ne [lindex $chains $i]} {
        puts "chain $i: traced cells differ from the planned order"
        incr problems
    }
    set changes 0
    set previous ""
    foreach inst $elements {
        set domain [domain_of $inst]
        if {$domain eq "lockup"} {
            continue
        }
        if {$previous ne "" && $domain ne $previous} {
            incr changes
            if {![string match DLL* [master_of [lindex $elements [expr {[lsearch -exact $elements $inst] - 1}]]]]} {
                puts "chain $i: clock changes at [$inst getName] without a lockup latch"
                incr problems
            }
        }
        set previous $domain
    }
    lappend walked_chains $elements
    lappend traced {*}[lmap inst $elements { expr {[string match SDFH* [master_of $inst]] ? $inst : [continue]} }]
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [master_of $inst]]} {
        incr scan_flops
    }
}
if {[llength [lsort -unique $traced]] != $scan_flops || [llength $traced] != $scan_flops} {
    puts "scan flops on the chains [llength [lsort -unique $traced]], in the design $scan_flops"
    incr problems
}
set lengths [lmap elements $walked_chains {
    llength [lmap inst $elements { expr {[string match SDFH* [master_of $inst]] ? 1 : [continue]} }]
}]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    puts "chain lengths $lengths differ by more than one flop"
    incr problems
}
set lockups [llength [lmap inst $order { expr {[string match DLL* [master_of $inst]] ? 1 : [continue]} }]]
if {$lockups != 1} {
    puts "$lockups lockup latches, the release has one"
    incr problems
}

# New flops' enables must come from scan_en through buffers only
foreach inst $new_flops {
    set source [link_source [[$inst findITerm SE] getNet]]
    if {$source eq "" || ![string match *dbBTerm* $source] || [$source getName] ne "scan_en"} {
        puts "[$inst getName]: SE is not driven from scan_en"
        incr problems
    }
}

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

# The chain report keeps the release's format, which scan_shift_sim.py
# reads. The strip width is the release's: the order is its serpentine
# with the new flops inserted.
set report [open $eco_report_dir/4_scan_chains.txt w]
puts $report "scan flops        $scan_flops"
puts $report "strip width       $strip_text"
puts $report "lockup latches    $lockups"
puts $report ""
puts $report [format "%-6s %7s %-22s %8s %10s" chain flops domains lockup "wire (um)"]
set index 0
foreach elements $walked_chains {
    set members [lmap inst $elements { expr {[string match SDFH* [master_of $inst]] ? $inst : [continue]} }]
    set points [list [port_location [find_port scan_in $index]]]
    foreach inst $members { lappend points [location $inst] }
    lappend points [port_location [find_port scan_out $index]]
    set wire 0
    for {set k 1} {$k < [llength $points]} {incr k} {
        incr wire [distance [lindex $points [expr {$k - 1}]] [lindex $points $k]]
    }
    set first_domain [domain_of [lindex $members 0]]
    set last_domain  [domain_of [lindex $members end]]
    set domain_text  [expr {$first_domain eq $last_domain ? $first_domain : "$first_domain>$last_domain"}]
    set has_lockup   [expr {[llength $members] != [llength $elements]}]
    puts $report [format "%-6d %7d %-22s %8s %10.1f" $index [llength $members] $domain_text \
        [expr {$has_lockup ? "yes" : "no"}] [expr {$wire / double($dbu)}]]
    incr index
}
puts $report ""
set index 0
foreach elements $walked_chains {
    puts $report "chain $index  scan_in\[$index\]"
    foreach inst $elements {
        puts $report "  [$inst getName]"
    }
    puts $report "chain $index  scan_out\[$index\]"
    incr index
}
close $report

set release_lengths [lmap members $release_lists { llength $members }]
set report [open $eco_report_dir/4_scan.txt w]
puts $report [format "%-34s %8d" "new flops swapped to scan flops" [llength $new_flops]]
puts $report [format "%-34s %8d" "new synchronizer flops kept" [llength $kept]]
puts $report [format "%-34s %8d" "scan flops" $scan_flops]
puts $report [format "%-34s %8d" "links kept" $kept_links]
puts $report [format "%-34s %8d" "links changed" [llength $changed_links]]
puts $report [format "%-34s %8d" "start cells moved" [llength $moved]]
puts $report [format "%-34s %8d" "fillers removed for room" $fillers_removed]
puts $report ""
puts $report [format "%-6s %10s %10s %10s" chain release eco "new flops"]
set index 0
foreach elements $walked_chains release_length $release_lengths length $lengths {
    set added [llength [lmap inst $elements { expr {$inst in $new_flops ? 1 : [continue]} }]]
    puts $report [format "%-6d %10d %10d %10d" $index $release_length $length $added]
    incr index
}
puts $report ""
puts $report [format "%-56s %-56s %-56s %10s" "new flop" "after" "before" "detour um"]
foreach entry $inserted {
    puts $report [format "%-56s %-56s %-56s %10.2f" {*}$entry]
}
puts $report ""
puts $report "changed links (source, scan input)"
foreach entry $changed_links {
    puts $report [format "  %-56s %s" {*}$entry]
}
foreach name $kept {
    puts $report "kept  $name"
}
close $report

if {$problems} {
    error "scan: $problems problems in the stitched chains"
}

write_db $eco_dir/4_scan.odb
puts "scan: [llength $new_flops] new flops on $chain_count chains of $lengths, $lockups lockup latch,\
      [llength $changed_links] links changed"
