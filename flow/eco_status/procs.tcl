# ------------------------------------------------------------------
# procs.tcl   paths and procedures of the ECO's physical steps
# ------------------------------------------------------------------

source flow/common.tcl

# ------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------

# The ECO starts from release 1.0's final database and writes only
# into its own folder.
set eco_dir         [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/invar_emb_eco"}]
set eco_report_dir  $eco_dir/reports
set start_db        [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "$result_dir/8_final.odb"}]
set start_chains    [expr {[info exists ::env(ECO_START_CHAINS)] ? $::env(ECO_START_CHAINS) : "$report_dir/5_scan_chains.txt"}]
file mkdir $eco_dir $eco_report_dir

# The release's extracted parasitics. ECO_SPEF=none leaves every net on
# the placement estimate, for a database that has no extraction.
set spef_dir        [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : $result_dir}]

set clocks       {clk_core clk_fabric}
set chain_count  8

# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc master_of {inst} {
    [$inst getMaster] getName
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Clock port behind a net, through buffers, inverters and clock gates.
# An empty string where the trace meets anything else.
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
        set master [master_of $inst]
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

# Whether a clock net reaches its port through buffers and inverters
# only, with no clock gate on the way
proc ungated {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV)} [master_of $inst]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

proc is_synchronizer {name} {
    string match *sync* [join [lrange [split $name .] 0 end-1] .]
}

# ------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_location {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ------------------------------------------------------------------
# Start database
# ------------------------------------------------------------------

# Cells of release 1.0 by name, with master, place and orientation,
# read into a database of their own beside the design.
proc start_cells {} {
    set database [odb::dbDatabase_create]
    odb::read_db $database $::start_db
    set cells {}
    foreach inst [[[$database getChip] getBlock] getInsts] {
        dict set cells [$inst getName] [list [master_of $inst] [$inst getLocation] [$inst getOrient]]
    }
    odb::dbDatabase_destroy $database
    return $cells
}

# Each signal net's pins with their cell, place and orientation, from
# the start database or the design. The Vt flavours of a cell differ
# only in their implants, so the cell is named without its flavour.
proc net_pins_of {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            regsub {_ASAP7_75t_[A-Z]+$} [master_of $inst] {} cell
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] $cell \
                [$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend terms [list PIN [$bterm getName]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

proc start_net_pins {} {
    set database [odb::dbDatabase_create]
    odb::read_db $database $::start_db
    set pins [net_pins_of [[$database getChip] getBlock]]
    odb::dbDatabase_destroy $database
    return $pins
}

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# Start cells still on their master, place and orientation are locked
# around the placer, so that only new and resized cells move. The rows
# of the routed block are full of fillers, which are locked too. The
# fillers within twice its width of each free cell, in its row and the
# rows either side, are taken out first. Where the placer still cannot
# place a cell, the window around it grows fourfold and the placer runs
# again, up to three times. The final step fills the gaps. Cells named
# in keep are locked as well. Returns the
# number of fillers removed.
proc fillers_near {cells fillers tile scale} {
    set found {}
    foreach inst $cells {
        set box    [$inst getBBox]
        set margin [expr {int(2 * $scale * [$box getDX])}]
        set height [expr {int($scale * [$box getDY])}]
        set x_low  [expr {[$box xMin] - $margin}]
        set x_high [expr {[$box xMax] + $margin}]
        set y_low  [expr {[$box yMin] - $height}]
        set y_high [expr {[$box yMax] + $height}]
        for {set tile_x [expr {$x_low / $tile - 1}]} {$tile_x <= $x_high / $tile} {incr tile_x} {
            for {set tile_y [expr {$y_low / $tile - 1}]} {$tile_y <= $y_high / $tile} {incr tile_y} {
                if {![dict exists $fillers "$tile_x $tile_y"]} {
                    continue
                }
                foreach filler [dict get $fillers "$tile_x $tile_y"] {
                    set filler_box [$filler getBBox]
                    if {[$filler_box xMax] > $x_low && [$filler_box xMin] < $x_high
                        && [$filler_box yMax] > $y_low && [$filler_box yMin] < $y_high} {
                        dict set found [$filler getName] $filler
                    }
                }
            }
        }
    }
    return $found
}

proc legalize_new_cells {start {keep {}}} {
    set block  [ord::get_db_block]
    set locked {}
    set free   {}
    set kept   {}
    foreach name $keep {
        dict set kept $name 1
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        if {[[$inst getMaster] isFiller] || [dict exists $kept $name]
            || ([dict exists $start $name] && [lindex [dict get $start $name] 0] eq [master_of $inst])} {
            lappend locked $inst
        } else {
            lappend free $inst
        }
    }

    set removed_count 0
    set around $free
    foreach scale {1 4 16 64} {
        set tile [expr {5 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
        set fillers {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isFiller]} {
                set box [$inst getBBox]
                dict lappend fillers "[expr {[$box xMin] / $tile}] [expr {[$box yMin] / $tile}]" $inst
            }
        }
        set removed [fillers_near $around $fillers $tile $scale]
        set locked [lmap inst $locked { expr {[dict exists $removed [$inst getName]] ? [continue] : $inst} }]
        dict for {name filler} $removed {
            odb::dbInst_destroy $filler
        }
        incr removed_count [dict size $removed]

        foreach inst $locked {
            $inst setPlacementStatus LOCKED
        }
        utl::teeStringBegin
        set failed [catch {detailed_placement} message]
        set placer_log [utl::teeStringEnd]
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        if {!$failed} {
            break
        }
        set around {}
        foreach {line name} [regexp -all -inline -line {DPL-0035\]\s+(\S+)$} $placer_log] {
            set inst [$block findInst $name]
            if {$inst ne "NULL"} {
                lappend around $inst
            }
        }
        if {![llength $around]} {
            break
        }
        puts "legalize: [llength $around] cells not placed, filler window widened around them"
    }
    if {$failed} {
        error "legalize: $message"
    }
    check_placement -verbose
    return $removed_count
}

# Start cells whose place or orientation differs from release 1.0
proc moved_start_cells {start} {
    set moved {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $start $name]} {
            lassign [dict get $start $name] master place orient
            if {$place ne [$inst getLocation] || $orient ne [$inst getOrient]} {
                lappend moved $name
            }
        }
    }
    return $moved
}

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# Port of a bus bit, whether the netlist split it into escaped names
proc find_port {bus index} {
    foreach name [list "$bus\[$index\]" "$bus\\\[$index\\\]"] {
        set bterm [[ord::get_db_block] findBTerm $name]
        if {$bterm ne "NULL"} {
            return $bterm
        }
    }
    error "no port $bus\[$index\]"
}

# Cell or input port that drives a scan link, through buffers
proc link_source {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return $bterm
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![string match BUF* [master_of $inst]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# One chain walked back from scan_out along SI, the lockup's D and
# buffers. Returns the scan flops and lockups from scan_in on, the port
# that the walk reached, and the buffer input on the last flop's side
# of the scan_out path.
proc walk_chain {index} {
    set net       [[find_port scan_out $index] getNet]
    set elements  {}
    set reached   ""
    set tail_pin  ""
    set last_buffer_input ""
    while {$net ne "NULL"} {
        set input ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set input [$bterm getName]
            }
        }
        if {$input ne ""} {
            set reached [string map {\\ {}} $input]
            break
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set inst   [$driver getInst]
        set master [master_of $inst]
        if {[string match SDFH* $master]} {
            if {![llength $elements]} {
                set tail_pin $last_buffer_input
            }
            lappend elements $inst
            set net [[$inst findITerm SI] getNet]
        } elseif {[string match DLL* $master]} {
            lappend elements $inst
            set net [[$inst findITerm D] getNet]
        } elseif {[string match BUF* $master]} {
            set last_buffer_input [$inst findITerm A]
            set net [$last_buffer_input getNet]
        } else {
            break
        }
    }
    list [lreverse $elements] $reached $tail_pin
}

proc scan_input_pin {inst} {
    $inst findITerm [expr {[string match DLL* [master_of $inst]] ? "D" : "SI"}]
}

# ------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------

# Nets whose pins differ from release 1.0, new nets among them
proc changed_nets {start_pins} {
    set changed {}
    dict for {name terms} [net_pins_of [ord::get_db_block]] {
        if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $terms} {
            lappend changed $name
        }
    }
    return $changed
}

# Both corners with the release's extracted parasitics on every net
# that the ECO left alone. The nets in the list carry the placement or
# global-route estimate instead, since the release's wires no longer
# reach all their pins.
proc read_timing {changed {estimate placement}} {
    read_libraries {slow fast}
    set ::clock_tree_built 1
    read_flow_sdc
    set_propagated_clock [all_clocks]
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    foreach cell $::dont_use_cells {
        set_dont_use [get_lib_cells */$cell]
    }

    estimate_parasitics -$estimate
    foreach corner {slow fast} {
        if {$::spef_dir ne "none"} {
            read_spef -corner $corner $::spef_dir/7_route_$corner.spef
        }
    }
    foreach name $changed {
        est::estimate_parasitic_net [get_nets [string map {\\ {}} $name]]
    }

    # Port budgets count from the register nearest the mean clock
    # arrival, so the constraints are read again once the parasitics
    # are in, as the release's ECO does.
    read_flow_sdc
    set_propagated_clock [all_clocks]
}

# Early and late clock arrival at a pin in one corner, in ps
proc clock_arrival {pin corner} {
    sta::redirect_string_begin
    sta::report_arrival -scene $corner -digits 2 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\((clk_\w+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "no rising clock arrival at $pin in $corner: $text"
    }
    list $early $late
}
