# ------------------------------------------------------------------
# clear.tcl   new cells moved off the wires that the route holds
# ------------------------------------------------------------------

# The detailed route holds every untouched net's wires as release 1.0
# routed them (hold.tcl). A new cell whose pin or blockage shapes lie
# on or beside such a wire (within hold_margins) forces that net to be
# rerouted: a scan flop's M2 pins and blockages span five of the row's
# M2 tracks over its whole width, so any held M2 wire through it
# does. This step moves each such cell to the nearest place where it
# is legal and clear of held wires: within a few rows and microns, on
# free sites or fillers only, never onto another cell. The fillers
# that it covers are removed; the finish step fills the gaps. A cell
# with no such place stays, and the hold step releases the nets
# beside it.
#
# Every cell that this step moves is new or resized, so the nets that
# it touches are changed nets, whose wires the global route step
# removes anyway.

source flow/eco_status/procs.tcl
source flow/eco_status/wires.tcl

read_db $eco_dir/6_repair.odb
set block [ord::get_db_block]
set clear_start [clock seconds]
set units [$block getDbUnitsPerMicron]

set cell_layers {M1 V1 M2}
set margins     [hold_margins]

# How far a cell may move: rows either side, and microns along a row
set row_reach   4
set x_reach     [expr {15 * $units}]

# ------------------------------------------------------------------
# Held wires
# ------------------------------------------------------------------

# The nets whose pins are as in release 1.0 keep its wires, and only
# their wires are held. The others lose theirs in the global route.
set start      [start_cells]
set changed    {}
foreach name [changed_nets [start_net_pins]] {
    dict set changed $name 1
}
set held_bins {}
set held_count 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}
        || [dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    shape_bins_add held_bins [wire_shapes [$net getWire] $cell_layers] [$net getName]
    incr held_count
}

# The first held net that a cell's shapes, at a place, stand against
proc held_net_at {master location orient} {
    foreach shape [master_shapes $master $location $orient $::cell_layers] {
        set net [shape_bins_hit $::held_bins $shape $::margins]
        if {$net ne ""} {
            return $net
        }
    }
    return ""
}

# ------------------------------------------------------------------
# Rows and what stands in them
# ------------------------------------------------------------------

# Each row's cells other than fillers, as a list of {x1 x2 name},
# by the row's lower edge
# Rows by their lower edge; macros split a row into segments, each a
# list of {x1 x2 site orientation}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] \
        [[$row getSite] getWidth] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set occupied {}
foreach y $row_ys {
    dict set occupied $y {}
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller] || [$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        if {[dict exists $occupied $y]} {
            dict lappend occupied $y [list [$box xMin] [$box xMax] [$inst getName]]
        }
    }
}

# A single-height cell leaves its row for a span in another
proc row_take {old_y y x1 x2 name} {
    dict set ::occupied $old_y [lmap span [dict get $::occupied $old_y] {
        expr {[lindex $span 2] eq $name ? [continue] : $span}
    }]
    dict lappend ::occupied $y [list $x1 $x2 $name]
}

# ------------------------------------------------------------------
# Cells on held wires
# ------------------------------------------------------------------

set on_wires {}
foreach inst [changed_cells $start] {
    if {[held_net_at [$inst getMaster] [$inst getLocation] [$inst getOrient]] ne ""} {
        lappend on_wires $inst
    }
}
set on_wires [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $on_wires]

# A cell's free places in nearness order: in the rows within reach,
# every site within reach along each from which the cell covers no
# other cell, with the row's orientation
proc candidates {inst} {
    set name   [$inst getName]
    set width  [[$inst getMaster] getWidth]
    lassign [$inst getLocation] x0 y0
    set index [lsearch -exact -integer $::row_ys $y0]
    if {$index < 0} {
        error "clear: $name stands on no row"
    }
    set places {}
    for {set row_index [expr {max(0, $index - $::row_reach)}]} \
        {$row_index <= min([llength $::row_ys] - 1, $index + $::row_reach)} {incr row_index} {
        set y [lindex $::row_ys $row_index]
        foreach segment [dict get $::rows $y] {
            lassign $segment row_x1 row_x2 site orient
            set low  [expr {max($row_x1, $x0 - $::x_reach)}]
            set high [expr {min($row_x2, $x0 + $::x_reach + $width)}]
            if {$high - $low < $width} {
                continue
            }
            # The other cells' spans in the window, in order
            set spans {}
            foreach span [dict get $::occupied $y] {
                lassign $span sx1 sx2 other
                if {$sx2 > $low && $sx1 < $high && $other ne $name} {
                    lappend spans [list $sx1 $sx2]
                }
            }
            lappend spans [list $high $high]
            set gap_start $low
            foreach span [lsort -integer -index 0 $spans] {
                lassign $span sx1 sx2
                set x [expr {$row_x1 + (($gap_start - $row_x1 + $site - 1) / $site) * $site}]
                for {} {$x + $width <= $sx1} {incr x $site} {
                    lappend places [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y $orient]
                }
                set gap_start [expr {max($gap_start, $sx2)}]
            }
        }
    }
    lsort -integer -index 0 $places
}

proc mirrored {orient} {
    dict get {R0 MY MY R0 MX R180 R180 MX} $orient
}

set moved {}
set stayed {}
foreach inst $on_wires {
    set name   [$inst getName]
    set master [$inst getMaster]
    set width  [$master getWidth]
    set found  ""
    foreach place [candidates $inst] {
        lassign $place cost x y orient
        foreach try [list $orient [mirrored $orient]] {
            if {[held_net_at $master [list $x $y] $try] eq ""} {
                set found [list $cost $x $y $try]
                break
            }
        }
        if {$found ne ""} {
            break
        }
    }
    if {$found eq ""} {
        lappend stayed $name
        continue
    }
    lassign $found cost x y orient
    lassign [$inst getLocation] x0 y0
    if {[$master getHeight] != $row_height} {
        error "clear: $name is not one row high"
    }
    row_take $y0 $y $x [expr {$x + $width}] $name
    # The orientation first: the location is the lower left corner of
    # the cell as oriented
    $inst setOrient $orient
    $inst setLocation $x $y
    if {[$inst getLocation] ne [list $x $y] || [[$inst getBBox] yMin] != $y} {
        error "clear: $name did not land at $x $y"
    }
    lappend moved [list $name [expr {double($cost) / $units}] [expr {double($x - $x0) / $units}] \
        [expr {double($y - $y0) / $units}]]
}

# ------------------------------------------------------------------
# Fillers under the moved cells
# ------------------------------------------------------------------

set covered 0
set moved_names {}
foreach entry $moved {
    dict set moved_names [lindex $entry 0] 1
}
if {[llength $moved]} {
    set boxes [lmap entry $moved { [$block findInst [lindex $entry 0]] getBBox }]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isFiller]} {
            continue
        }
        set filler_box [$inst getBBox]
        foreach box $boxes {
            if {[$filler_box xMin] < [$box xMax] && [$filler_box xMax] > [$box xMin]
                && [$filler_box yMin] < [$box yMax] && [$filler_box yMax] > [$box yMin]} {
                odb::dbInst_destroy $inst
                incr covered
                break
            }
        }
    }
}
check_placement -verbose

# Start cells stand where they stood
set start_moved [moved_start_cells $start]
if {[llength $start_moved]} {
    error "clear: start cells moved: [lrange $start_moved 0 9]"
}

# Each moved cell is now clear of held wires
foreach entry $moved {
    set inst [$block findInst [lindex $entry 0]]
    if {[held_net_at [$inst getMaster] [$inst getLocation] [$inst getOrient]] ne ""} {
        error "clear: [$inst getName] still stands on a held wire"
    }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set distances [lmap entry $moved { lindex $entry 1 }]
set report [open $eco_report_dir/6_clear.txt w]
puts $report [format "%-44s %8d" "nets whose wires are held" $held_count]
puts $report [format "%-44s %8d" "new or resized cells on or beside them" [llength $on_wires]]
puts $report [format "%-44s %8d" "  moved clear" [llength $moved]]
puts $report [format "%-44s %8d" "  left, no clear place within reach" [llength $stayed]]
puts $report [format "%-44s %8s" "reach (rows, um)" "$row_reach, [expr {$x_reach / $units}]"]
if {[llength $distances]} {
    puts $report [format "%-44s %8.2f" "move, mean um" [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]]
    puts $report [format "%-44s %8.2f" "move, max um" [tcl::mathfunc::max {*}$distances]]
}
puts $report [format "%-44s %8d" "fillers under moved cells removed" $covered]
puts $report [format "%-44s %8d" "start cells moved" [llength $start_moved]]
puts $report [format "%-44s %8d" "step (s)" [expr {[clock seconds] - $clear_start}]]
puts $report ""
puts $report "moved cells: distance, dx, dy (um)"
foreach entry $moved {
    puts $report [format "  %-48s %7.2f %7.2f %7.2f" {*}$entry]
}
puts $report ""
puts $report "cells left on held wires"
foreach name $stayed {
    puts $report "  $name"
}
close $report

write_db $eco_dir/6_clear.odb
