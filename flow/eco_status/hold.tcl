# ------------------------------------------------------------------
# hold.tcl   untouched nets held for the detailed route
# ------------------------------------------------------------------

# Every net that keeps release 1.0's wires through the global route is
# held: its wire paths get the type FIXED, which the detailed router
# keeps and never rips up, while it checks its own wires against them
# by every rule. The route step gives the held nets their type ROUTED
# again.
#
# A held wire that lies on or beside a pin or blockage shape of a new
# or resized cell (hold_margins in wires.tcl) would stand against that
# cell for good, so such a net is released instead: its wires go, and
# the router routes it with the changed nets along its guides from
# release 1.0. The clear step has moved new cells off held wires where
# it could, so this list holds what it could not.

source flow/eco_status/procs.tcl
source flow/eco_status/wires.tcl

read_db $eco_dir/7_global_route.odb
set block [ord::get_db_block]
set hold_start [clock seconds]

set cell_layers {M1 V1 M2}
set margins     [hold_margins]

# New and resized cells' shapes, widened by the margins
set changed_cells [changed_cells [start_cells]]
set cell_bins {}
set cell_shape_count 0
foreach inst $changed_cells {
    set shapes [cell_shapes $inst $cell_layers]
    shape_bins_add cell_bins $shapes [$inst getName] $margins
    incr cell_shape_count [llength $shapes]
}

# ------------------------------------------------------------------
# Held and released nets
# ------------------------------------------------------------------

set held     {}
set released {}
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        incr unrouted
        continue
    }
    set type [wire_type $wire]
    if {$type ne "ROUTED"} {
        error "hold: net [$net getName] has wires of type $type"
    }
    set cell ""
    foreach shape [wire_shapes $wire $cell_layers] {
        set cell [shape_bins_hit $cell_bins $shape]
        if {$cell ne ""} {
            break
        }
    }
    if {$cell ne ""} {
        lappend released [list [$net getName] $cell]
        odb::dbWire_destroy $wire
    } else {
        retype_wire $wire FIXED
        lappend held [$net getName]
    }
}

set report [open $eco_report_dir/7_hold.txt w]
puts $report [format "%-40s %8d" "new or resized cells" [llength $changed_cells]]
puts $report [format "%-40s %8d" "  their shapes on [join $cell_layers {, }]" $cell_shape_count]
dict for {layer margin} $margins {
    puts $report [format "%-40s %8.3f" "margin on $layer (um)" [expr {double($margin) / [$block getDbUnitsPerMicron]}]]
}
puts $report [format "%-40s %8d" "signal nets without wires" $unrouted]
puts $report [format "%-40s %8d" "held nets (wires FIXED)" [llength $held]]
puts $report [format "%-40s %8d" "released nets (wires removed)" [llength $released]]
puts $report [format "%-40s %8d" "step (s)" [expr {[clock seconds] - $hold_start}]]
puts $report ""
puts $report "released nets, with the cell beside them"
foreach entry $released {
    puts $report "  [lindex $entry 0]  [lindex $entry 1]"
}
close $report

write_db $eco_dir/7_hold.odb
