# ------------------------------------------------------------------
# scan_stitch.tcl   scan chains stitched in placement order
# ------------------------------------------------------------------

source flow/common.tcl

# CI stitches the global placement, the full flow the detailed one
set stitch_in   [expr {[info exists ::env(STITCH_IN)] ? $::env(STITCH_IN) : "4_place"}]
set stitch_out  [expr {[info exists ::env(STITCH_OUT)] ? $::env(STITCH_OUT) : "5_scan_chains"}]

read_libraries {slow fast}
read_db $result_dir/$stitch_in.odb
read_flow_sdc
set_thread_count $threads
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]

set chain_count    8
set lockup_master  [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master  [$db findMaster BUFx2_ASAP7_75t_R]

# ------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------

# Clock port behind a clock pin, through buffers, inverters and clock
# gates. Returns an empty string where the trace meets anything else.
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Port of a bus bit, whether the netlist split it into escaped names
proc find_port {bus index} {
    foreach name [list "$bus\[$index\]" "$bus\\\[$index\\\]"] {
        set bterm [[ord::get_db_block] findBTerm $name]
        if {$bterm ne "NULL"} {
            return $bterm
        }
    }
    error "scan_stitch: no port $bus\[$index\]"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_location {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Boustrophedon order over vertical strips, west to east, each strip
# walked north and south in turn.
proc serpentine {insts strip_width x_origin} {
    set keyed {}
    foreach inst $insts {
        lassign [location $inst] x y
        set strip [expr {int(($x - $x_origin) / $strip_width)}]
        set along [expr {$strip % 2 ? -$y : $y}]
        lappend keyed [list $strip $along $x $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
        lindex $entry 3
    }
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "scan_stitch: net $name exists already"
    }
    return $net
}

proc new_inst {master name near} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} {
        error "scan_stitch: instance $name exists already"
    }
    lassign $near x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Drops the buffers and tie cell that drove a net that has lost its
# last load, back to the first cell that still drives something else.
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
            return
        }
        set input [expr {[string match TIE* [[$driver getMaster] getName]] ? "NULL" : [[$driver findITerm A] getNet]}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
            return
        }
    }
}

proc reconnect {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# ------------------------------------------------------------------
# Scan flops by clock domain
# ------------------------------------------------------------------

# scan_swap.tcl left every synchronizer stage a plain flop, so none is
# an SDFH. Any that is would put a first stage on a chain.
set domains {clk_core {} clk_fabric {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    if {[string match *sync* [join [lrange [split $name .] 0 end-1] .]]} {
        error "scan_stitch: synchronizer flop $name is a scan flop"
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $port]} {
        error "scan_stitch: $name is clocked from '$port', not clk_core or clk_fabric"
    }
    dict lappend domains $port $inst
}

set core_box  [$block getCoreArea]
set core_lx   [$core_box xMin]
set flops     [concat {*}[dict values $domains]]
set total     [llength $flops]
if {$total < $chain_count} {
    error "scan_stitch: only $total scan flops"
}

# ------------------------------------------------------------------
# Order and cut
# ------------------------------------------------------------------

# The strip width balances the north-south runs against the east-west
# steps inside a strip, for flops spread evenly over the core.
set core_area    [expr {double([$core_box dx]) * [$core_box dy]}]
set strip_width  [expr {int(sqrt(3.0 * $core_area / $total))}]

# The core domain runs west to east and hands over to the fabric
# domain, which sits in the north-east beside the AHB pins, so that at
# most one chain crosses between the domains.
set order [concat \
    [serpentine [dict get $domains clk_core]   $strip_width $core_lx] \
    [serpentine [dict get $domains clk_fabric] $strip_width $core_lx]]

set base   [expr {$total / $chain_count}]
set extra  [expr {$total % $chain_count}]
set chains {}
set start  0
for {set i 0} {$i < $chain_count} {incr i} {
    set length [expr {$base + ($i < $extra ? 1 : 0)}]
    lappend chains [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length
}

# ------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------

# A lockup latch follows the last flop of the first domain. It is
# transparent while the launching clock is low, so the flop of the other
# domain keeps half a shift period of hold against skew between trees.
set lockups {}
for {set i 0} {$i < $chain_count} {incr i} {
    set members  [lindex $chains $i]

    set scan_in  [find_port scan_in $i]
    set head     [$scan_in getNet]
    if {$head eq "NULL"} {
        set head [new_net "scan_in_$i"]
        $scan_in connect $head
    }
    set loads    [$head getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set previous [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    } elseif {[llength $loads] == 0} {
        set buffer [new_inst $buffer_master "scan_in_buffer_$i" [port_location $scan_in]]
        [$buffer findITerm A] connect $head
        set previous [new_net "scan_in_buffered_$i"]
        [$buffer findITerm Y] connect $previous
    } else {
        error "scan_stitch: scan_in\[$i\] is read by the design"
    }

    set previous_domain ""
    set previous_inst   ""
    foreach inst $members {
        set domain [clock_port [[$inst findITerm CLK] getNet]]
        if {$previous_domain ne "" && $domain ne $previous_domain} {
            set latch [new_inst $lockup_master "scan_lockup_$i" [location $previous_inst]]
            [$latch findITerm D]   connect $previous
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            set previous [new_net "scan_lockup_out_$i"]
            [$latch findITerm Q] connect $previous
            lappend lockups $i
        }
        reconnect [$inst findITerm SI] $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [new_net "scan_link_[$inst getId]"]
        }
        set previous        [$output getNet]
        set previous_domain $domain
        set previous_inst   $inst
    }

    # scan_out is tied low in the RTL, through a buffer of its own. That
    # buffer now takes the last flop of the chain.
    set scan_out [find_port scan_out $i]
    set tail     [$scan_out getNet]
    set driver   [expr {$tail eq "NULL" ? "" : [driver_of $tail]}]
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] && [llength [$tail getITerms]] == 1} {
        set tied [[$driver findITerm A] getNet]
        reconnect [$driver findITerm A] $previous
        remove_dead_drivers $tied
    } else {
        if {$tail ne "NULL"} {
            $scan_out disconnect
            remove_dead_drivers $tail
        }
        set tail   [new_net "scan_out_$i"]
        $scan_out connect $tail
        set buffer [new_inst $buffer_master "scan_out_buffer_$i" [port_location $scan_out]]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $tail
    }
}

global_connect

# ------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------

# Each chain is walked back from scan_out along SI and the lockup D to
# scan_in in the database as edited, independently of the lists above.

set traced   {}
set problems 0
for {set i 0} {$i < $chain_count} {incr i} {
    set net      [[find_port scan_out $i] getNet]
    set walked   {}
    set reached  ""
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
            set reached [[lindex [$net getBTerms] 0] getName]
            break
        }
        set inst [driver_of $net]
        if {$inst eq ""} {
            break
        }
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            set walked [linsert $walked 0 $inst]
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(DLL|BUF)} $master]} {
            set net [[$inst findITerm [expr {[string match DLL* $master] ? "D" : "A"}]] getNet]
        } else {
            break
        }
    }
    if {[string map {\\ {}} $reached] ne "scan_in\[$i\]"} {
        puts "chain $i: trace from scan_out\[$i\] ends at '$reached' after [llength $walked] flops"
        incr problems
    }
    if {$walked ne [lindex $chains $i]} {
        puts "chain $i: traced flops differ from the planned order"
        incr problems
    }
    lappend traced {*}$walked
}

set lengths [lmap members $chains { llength $members }]
set spread  [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {[llength [lsort -unique $traced]] != $total} {
    puts "scan flops on the chains [llength [lsort -unique $traced]], in the design $total"
    incr problems
}
if {$spread > 1} {
    puts "chain lengths differ by $spread flops"
    incr problems
}

# Every scan enable must come from scan_en through buffers only. Each
# enable net is traced once, since before repair one net carries every
# flop's SE pin.
array set from_scan_en {}
foreach inst $flops {
    set net [[$inst findITerm SE] getNet]
    set key [expr {$net eq "NULL" ? "" : [$net getId]}]
    if {![info exists from_scan_en($key)]} {
        for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
            if {[llength [$net getBTerms]]} {
                break
            }
            set driver [driver_of $net]
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
                set net NULL
                break
            }
            set net [[$driver findITerm A] getNet]
        }
        set from_scan_en($key) [expr {$net ne "NULL" && [[lindex [$net getBTerms] 0] getName] eq "scan_en"}]
    }
    if {!$from_scan_en($key)} {
        puts "[$inst getName]: SE is not driven from scan_en"
        incr problems
    }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set report [open $report_dir/$stitch_out.txt w]
puts $report "scan flops        $total"
puts $report "strip width       [format %.2f [expr {$strip_width / double($dbu)}]] um"
puts $report "lockup latches    [llength $lockups]"
puts $report ""
puts $report [format "%-6s %7s %-22s %8s %10s" chain flops domains lockup "wire (um)"]
set index 0
foreach members $chains {
    set points [list [port_location [find_port scan_in $index]]]
    foreach inst $members { lappend points [location $inst] }
    lappend points [port_location [find_port scan_out $index]]
    set wire 0
    for {set k 1} {$k < [llength $points]} {incr k} {
        incr wire [distance [lindex $points [expr {$k - 1}]] [lindex $points $k]]
    }
    set first_domain [clock_port [[[lindex $members 0] findITerm CLK] getNet]]
    set last_domain  [clock_port [[[lindex $members end] findITerm CLK] getNet]]
    set domain_text  [expr {$first_domain eq $last_domain ? $first_domain : "$first_domain>$last_domain"}]
    puts $report [format "%-6d %7d %-22s %8s %10.1f" $index [llength $members] $domain_text \
        [expr {$index in $lockups ? "yes" : "no"}] [expr {$wire / double($dbu)}]]
    incr index
}
puts $report ""
set index 0
foreach members $chains {
    puts $report "chain $index  scan_in\[$index\]"
    foreach inst $members {
        if {"$index" in $lockups && [[$inst findITerm SI] getNet] eq [[[$block findInst scan_lockup_$index] findITerm Q] getNet]} {
            puts $report "  scan_lockup_$index"
        }
        puts $report "  [$inst getName]"
    }
    puts $report "chain $index  scan_out\[$index\]"
    incr index
}
close $report

if {$problems} {
    error "scan_stitch: $problems problems in the stitched chains"
}

# ------------------------------------------------------------------
# Legalize and repair
# ------------------------------------------------------------------

# The scan ports sit on the north edge, so the first and last link of
# a chain can be long. repair_design buffers those.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

write_db $result_dir/$stitch_out.odb
puts "scan_stitch: $total flops on $chain_count chains of $lengths, [llength $lockups] lockup latches"
