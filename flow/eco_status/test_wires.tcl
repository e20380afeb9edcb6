# ------------------------------------------------------------------
# test_wires.tcl   checks of the wire procedures in wires.tcl
# ------------------------------------------------------------------

# On release 1.0's routed database: every signal net's wire is given
# the type FIXED and then ROUTED again, and must come back op by op;
# a wire whose operations change on the way (a point moved by one
# database unit) must be refused; the shapes of a wire and of a scan
# flop must be found on the layers asked for. Any miss stops the run
# with an error.

source flow/eco_status/procs.tcl
source flow/eco_status/wires.tcl

read_db $start_db
set block [ord::get_db_block]
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# ------------------------------------------------------------------
# Round trip of every wire
# ------------------------------------------------------------------

set wires 0
set counts {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
        continue
    }
    set before [named_ops [wire_ops $wire]]
    foreach op $before {
        dict incr counts [lindex $op 0]
    }
    retype_wire $wire FIXED
    if {[wire_type $wire] ne "FIXED"} {
        fail "[$net getName]: type [wire_type $wire] after FIXED"
    }
    retype_wire $wire ROUTED
    if {[wire_type $wire] ne "ROUTED"} {
        fail "[$net getName]: type [wire_type $wire] after ROUTED"
    }
    if {[named_ops [wire_ops $wire]] ne $before} {
        fail "[$net getName]: wire differs after the round trip"
    }
    incr wires
}
puts "round trip: $wires wires, operations by kind: $counts"
foreach kind {PATH JUNCTION POINT POINT_EXT TECH_VIA VIA RULE RECT ITERM BTERM} {
    if {![dict exists $counts $kind]} {
        puts "note: no operation $kind in this database"
    }
}
if {$wires == 0} {
    fail "no wire to test"
}

# ------------------------------------------------------------------
# A wire that changes beyond its type is refused
# ------------------------------------------------------------------

# wire_ops is wrapped so that the second read of the wire, the check
# after encoding, sees one point moved by a database unit.
set net [$block findNet clknet_0_clk_core]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    fail "clknet_0_clk_core has no wire"
} else {
    rename wire_ops wire_ops_real
    set ::reads 0
    proc wire_ops {wire} {
        set ops [wire_ops_real $wire]
        if {[incr ::reads] == 2} {
            set index [lsearch -index 0 $ops POINT]
            lset ops $index 1 [expr {[lindex $ops $index 1] + 1}]
        }
        return $ops
    }
    if {![catch {retype_wire [$net getWire] FIXED} message]} {
        fail "a moved point was not refused"
    } elseif {![string match "*changed beyond its type*" $message]} {
        fail "a moved point was refused for another reason: $message"
    } else {
        puts "refused as expected: $message"
    }
    rename wire_ops ""
    rename wire_ops_real wire_ops
}

# ------------------------------------------------------------------
# Shapes
# ------------------------------------------------------------------

set shapes [wire_shapes [$net getWire] {M4 M5}]
set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
if {$layers ne {M4 M5}} {
    fail "clknet_0_clk_core: shapes on M4 and M5 expected, found on '$layers'"
}
foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    if {$x1 >= $x2 || $y1 >= $y2} {
        fail "clknet_0_clk_core: empty shape $shape"
    }
}

set scan_flop ""
foreach inst [$block getInsts] {
    if {[string match SDFHx1_* [master_of $inst]]} {
        set scan_flop $inst
        break
    }
}
if {$scan_flop eq ""} {
    fail "no SDFHx1 in the database"
} else {
    set cell_box [$scan_flop getBBox]
    set m2 [lmap shape [cell_shapes $scan_flop {M2}] { expr {[lindex $shape 0] eq "M2" ? $shape : [continue]} }]
    if {[llength $m2] != 7} {
        fail "[$scan_flop getName]: [llength $m2] M2 shapes, the kit's SDFHx1 has 7"
    }
    foreach shape $m2 {
        lassign $shape layer x1 y1 x2 y2
        if {$x1 < [$cell_box xMin] || $x2 > [$cell_box xMax] || $y1 < [$cell_box yMin] || $y2 > [$cell_box yMax]} {
            fail "[$scan_flop getName] ([$scan_flop getOrient]): shape $shape outside the cell"
        }
    }
    puts "[$scan_flop getName] ([$scan_flop getOrient]): [llength $m2] M2 shapes inside the cell"
}

if {$failures} {
    error "test_wires: $failures failures"
}
puts "test_wires: all checks passed"
