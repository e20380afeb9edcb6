# ------------------------------------------------------------------
# pins.tcl   port placement by interface prefix and edge
# ------------------------------------------------------------------

# Sourced by floorplan.tcl once the macros are placed, and again by
# place.tcl after a first global placement, so that the pins of each
# interface are ordered by the cells they serve.

proc port_names {patterns {except {}}} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            set name [get_property $port full_name]
            if {$name ni $except} { lappend names $name }
        }
    }
    if {$names eq {}} {
        error "pins: no port matches $patterns"
    }
    lsort -dictionary $names
}

# Shares an edge interval among groups in proportion to their pin
# counts, in the order given.
proc spread_groups {edge from to groups} {
    set total 0
    foreach names $groups { incr total [llength $names] }
    set gap    2.0
    set length [expr {abs($to - $from) - $gap * ([llength $groups] - 1)}]
    set step   [expr {$to > $from ? 1 : -1}]
    set start  $from
    foreach names $groups {
        set end [expr {$start + $step * $length * [llength $names] / double($total)}]
        set low  [expr {min($start, $end)}]
        set high [expr {max($start, $end)}]
        set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $low $high]
        set start [expr {$end + $step * $gap}]
    }
}

set block      [ord::get_db_block]
set dbu        [[ord::get_db_tech] getDbUnitsPerMicron]
set die        [$block getDieArea]
set die_uy     [expr {[$die yMax] / double($dbu)}]
set die_ux     [expr {[$die xMax] / double($dbu)}]
set corner_gap 2.0

# East end of the macros that touch the north edge of the core
set north_band_east 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] &&
        [[$block getCoreArea] yMax] - [[$inst getBBox] yMax] < 1.0 * $dbu} {
        set north_band_east [expr {max($north_band_east, [[$inst getBBox] xMax] / double($dbu))}]
    }
}

# ------------------------------------------------------------------
# West edge: memory network
# ------------------------------------------------------------------

# North to south: ID link by the sorter, read return by staging
spread_groups left [expr {$die_uy - $corner_gap}] $corner_gap [list \
    [port_names west_id_*] \
    [port_names west_rreq_*] \
    [port_names west_sadd_*] \
    [port_names west_rrsp_*]]

# ------------------------------------------------------------------
# East edge: tensor core
# ------------------------------------------------------------------

# Pooled output north, strobe and avail at the middle, gradients south
set middle [expr {$die_uy / 2}]
set pool   [port_names east_pool_* east_pool_avail]
set centre [port_names {east_drain_strobe east_pool_avail}]
set grad   [port_names east_grad_*]

spread_groups right [expr {$die_uy - $corner_gap}] [expr {$middle + 2.0}] [list $pool]
spread_groups right [expr {$middle + 1.0}] [expr {$middle - 1.0}] [list $centre]
spread_groups right [expr {$middle - 2.0}] $corner_gap [list $grad]

# ------------------------------------------------------------------
# North edge: fabric, clocks, reset and test
# ------------------------------------------------------------------

# East of the macro band, over the AHB slave and the clock entry
spread_groups top [expr {$north_band_east + $corner_gap}] [expr {$die_ux - $corner_gap}] [list \
    [port_names scan_*] \
    [port_names {rst_core_n clk_core clk_fabric}] \
    [port_names ahb_*]]

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# Every port belongs to an edge
set grouped [concat \
    [port_names west_*] [port_names east_*] [port_names scan_*] \
    [port_names {rst_core_n clk_core clk_fabric}] [port_names ahb_*]]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    if {[string map {\\ {}} [$bterm getName]] ni $grouped} {
        error "pins: port [$bterm getName] belongs to no edge"
    }
}

# Horizontal layers west and east, vertical north
place_pins \
    -hor_layers        {M4 M6} \
    -ver_layers        {M5 M7} \
    -corner_avoidance  $corner_gap \
    -min_distance      2 \
    -min_distance_in_tracks
