# ------------------------------------------------------------------
# wires.tcl   decoding, re-typing and shapes of routed wires
# ------------------------------------------------------------------

# Sourced by hold.tcl and route.tcl after procs.tcl.
#
# By the detailed router's source, a net whose wire's first path has
# the type FIXED is fixed: the router never rips it up and does not
# write it back, and it checks its own wires against the net's wires as
# against any other net's. A wire keeps its paths, points, vias and
# rules when its type is changed here, which retype_wire checks op by
# op.

# The wire as a list of operations, each a list whose first word is
# the decoder's operation name.
proc wire_ops {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ops {}
    while {1} {
        set op [$decoder next]
        switch -- $op \
            $::odb::dbWireDecoder_END_DECODE {
                break
            } $::odb::dbWireDecoder_PATH {
                lappend ops [list PATH [[$decoder getLayer] getName] [$decoder getWireType]]
            } $::odb::dbWireDecoder_JUNCTION {
                lappend ops [list JUNCTION [$decoder getJunctionValue] [$decoder getWireType] [[$decoder getLayer] getName]]
            } $::odb::dbWireDecoder_SHORT {
                lappend ops [list SHORT [[$decoder getLayer] getName] [$decoder getJunctionValue] [$decoder getWireType]]
            } $::odb::dbWireDecoder_VWIRE {
                lappend ops [list VWIRE [[$decoder getLayer] getName] [$decoder getJunctionValue] [$decoder getWireType]]
            } $::odb::dbWireDecoder_RULE {
                lappend ops [list RULE [$decoder getRule]]
            } $::odb::dbWireDecoder_POINT {
                lappend ops [list POINT {*}[$decoder getPoint]]
            } $::odb::dbWireDecoder_POINT_EXT {
                lappend ops [list POINT_EXT {*}[$decoder getPoint_ext]]
            } $::odb::dbWireDecoder_VIA {
                lappend ops [list VIA [$decoder getVia]]
            } $::odb::dbWireDecoder_TECH_VIA {
                lappend ops [list TECH_VIA [$decoder getTechVia]]
            } $::odb::dbWireDecoder_RECT {
                # The Tcl binding has no getRect: the four offsets are the
                # data of the operation and the three after it.
                set first [$decoder getJunctionId]
                lappend ops [list RECT {*}[lmap offset {0 1 2 3} {$wire getData [expr {$first + $offset}]}]]
            } $::odb::dbWireDecoder_ITERM {
                lappend ops [list ITERM [$decoder getITerm]]
            } $::odb::dbWireDecoder_BTERM {
                lappend ops [list BTERM [$decoder getBTerm]]
            } default {
                error "wire_ops: unknown operation $op on net [[$wire getNet] getName]"
            }
    }
    return $ops
}

# The operations with database objects by name, to compare a wire
# with its copy in another database
proc named_ops {ops} {
    lmap op $ops {
        set object [lindex $op 1]
        switch -- [lindex $op 0] {
            RULE {
                list RULE [[$object getNonDefaultRule] getName] [[$object getLayer] getName]
            }
            VIA - TECH_VIA - BTERM {
                list [lindex $op 0] [$object getName]
            }
            ITERM {
                list ITERM [[$object getInst] getName] [[$object getMTerm] getName]
            }
            default { set op }
        }
    }
}

# The operations with every path's type replaced by one word, so that
# two wires can be compared apart from their type.
proc untyped_ops {ops} {
    lmap op $ops {
        switch -- [lindex $op 0] {
            PATH - JUNCTION { lreplace $op 2 2 TYPE }
            SHORT - VWIRE   { lreplace $op 3 3 TYPE }
            default         { set op }
        }
    }
}

# Writes the wire again with every path of the given type. Returns the
# number of operations.
proc retype_wire {wire type} {
    set tech  [ord::get_db_tech]
    set ops   [wire_ops $wire]
    set count [llength $ops]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    for {set index 0} {$index < $count} {incr index} {
        set op   [lindex $ops $index]
        set name [lindex $op 0]
        # A rule belongs to the path that it follows
        set rule ""
        if {$name in {PATH JUNCTION SHORT VWIRE} && $index + 1 < $count
            && [lindex $ops $index+1 0] eq "RULE"} {
            incr index
            set rule [lindex $ops $index 1]
        }
        switch -- $name {
            PATH {
                set layer [$tech findLayer [lindex $op 1]]
                if {$rule eq ""} {
                    $encoder newPath $layer $type
                } else {
                    $encoder newPath $layer $type $rule
                }
            }
            JUNCTION {
                # The encoder writes the junction's first point itself,
                # so the decoded point that follows is taken here.
                incr index
                set point [lindex $ops $index]
                set junction [lindex $op 1]
                switch -- [lindex $point 0] {
                    POINT {
                        if {$rule eq ""} {
                            $encoder newPath $junction $type
                        } else {
                            $encoder newPath $junction $type $rule
                        }
                    }
                    POINT_EXT {
                        set extension [lindex $point 3]
                        if {$rule eq ""} {
                            $encoder newPathExt $junction $extension $type
                        } else {
                            $encoder newPathExt $junction $extension $type $rule
                        }
                    }
                    default {
                        error "retype_wire: junction without a point on net [[$wire getNet] getName]"
                    }
                }
            }
            SHORT - VWIRE {
                set layer    [$tech findLayer [lindex $op 1]]
                set junction [lindex $op 2]
                set command  [expr {$name eq "SHORT" ? "newPathShort" : "newPathVirtualWire"}]
                if {$rule eq ""} {
                    $encoder $command $junction $layer $type
                } else {
                    $encoder $command $junction $layer $type $rule
                }
            }
            POINT {
                $encoder addPoint [lindex $op 1] [lindex $op 2]
            }
            POINT_EXT {
                $encoder addPoint [lindex $op 1] [lindex $op 2] [lindex $op 3]
            }
            VIA      { $encoder addVia     [lindex $op 1] }
            TECH_VIA { $encoder addTechVia [lindex $op 1] }
            RECT     { $encoder addRect {*}[lrange $op 1 4] }
            ITERM    { $encoder addITerm [lindex $op 1] }
            BTERM    { $encoder addBTerm [lindex $op 1] }
            default {
                error "retype_wire: operation $name out of place on net [[$wire getNet] getName]"
            }
        }
    }
    $encoder end
    set written [wire_ops $wire]
    if {[untyped_ops $written] ne [untyped_ops $ops]} {
        error "retype_wire: net [[$wire getNet] getName] changed beyond its type"
    }
    foreach op $written {
        if {[lindex $op 0] in {PATH JUNCTION} && [lindex $op 2] ne $type
            || [lindex $op 0] in {SHORT VWIRE} && [lindex $op 3] ne $type} {
            error "retype_wire: net [[$wire getNet] getName] has a path that is not $type"
        }
    }
    return $count
}

# The wire's type: that of its paths, or MIXED
proc wire_type {wire} {
    set types {}
    foreach op [wire_ops $wire] {
        switch -- [lindex $op 0] {
            PATH - JUNCTION { dict set types [lindex $op 2] 1 }
            SHORT - VWIRE   { dict set types [lindex $op 3] 1 }
        }
    }
    if {[dict size $types] == 1} {
        return [dict keys $types]
    }
    return MIXED
}

# ------------------------------------------------------------------
# Shapes
# ------------------------------------------------------------------

# The wire's shapes on the named layers, as {layer x1 y1 x2 y2}. A
# segment reaches half its width, or its extension where that is
# larger, past each end point; a via gives each of its boxes.
proc wire_shapes {wire layers} {
    set tech   [ord::get_db_tech]
    set shapes {}
    set layer  ""
    set half   0
    set last   {}
    set last_extension 0
    foreach op [wire_ops $wire] {
        switch -- [lindex $op 0] {
            PATH - SHORT - VWIRE {
                set layer [lindex $op 1]
                set half  [expr {[[$tech findLayer $layer] getWidth] / 2}]
                set last  {}
            }
            JUNCTION {
                set layer [lindex $op 3]
                set half  [expr {[[$tech findLayer $layer] getWidth] / 2}]
                set last  {}
            }
            RULE {
                if {$layer ne ""} {
                    set half [expr {max($half, [[lindex $op 1] getWidth] / 2)}]
                }
            }
            POINT - POINT_EXT {
                lassign [lrange $op 1 3] x y extension
                if {$extension eq ""} {
                    set extension $half
                }
                set extension [expr {max($extension, $half)}]
                if {[llength $last] && $layer in $layers} {
                    lassign $last x0 y0
                    set reach [expr {max($extension, $last_extension)}]
                    lappend shapes [list $layer \
                        [expr {min($x0, $x) - $reach}] [expr {min($y0, $y) - $reach}] \
                        [expr {max($x0, $x) + $reach}] [expr {max($y0, $y) + $reach}]]
                }
                set last [list $x $y]
                set last_extension $extension
            }
            VIA - TECH_VIA {
                set via [lindex $op 1]
                lassign $last x y
                foreach box [$via getBoxes] {
                    set box_layer [[$box getTechLayer] getName]
                    if {$box_layer in $layers} {
                        lappend shapes [list $box_layer \
                            [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    }
                }
                # The path goes on from the via on its other layer
                set bottom [[$via getBottomLayer] getName]
                set top    [[$via getTopLayer] getName]
                set layer  [expr {$layer eq $bottom ? $top : $bottom}]
                set half   [expr {[[$tech findLayer $layer] getWidth] / 2}]
                set last_extension $half
            }
            RECT {
                lassign $last x y
                lassign [lrange $op 1 4] dx1 dy1 dx2 dy2
                if {$layer in $layers} {
                    lappend shapes [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] \
                        [expr {$x + $dx2}] [expr {$y + $dy2}]]
                }
            }
        }
    }
    return $shapes
}

# A master's pin and obstruction shapes on the named layers, placed at
# a location and orientation
proc master_shapes {master location orient layers} {
    set width  [$master getWidth]
    set height [$master getHeight]
    lassign $location x y
    set boxes  [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    set shapes {}
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni $layers} {
            continue
        }
        set x1 [$box xMin]; set y1 [$box yMin]
        set x2 [$box xMax]; set y2 [$box yMax]
        switch -- $orient {
            R0     { }
            MX     { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
            MY     { lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2 }
            R180   {
                lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
                lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
            }
            default { error "master_shapes: orientation $orient of [$master getName]" }
        }
        lappend shapes [list [$layer getName] [expr {$x + $x1}] [expr {$y + $y1}] \
            [expr {$x + $x2}] [expr {$y + $y2}]]
    }
    return $shapes
}

# A placed cell's pin and obstruction shapes on the named layers
proc cell_shapes {inst layers} {
    master_shapes [$inst getMaster] [$inst getLocation] [$inst getOrient] $layers
}

# ------------------------------------------------------------------
# Held wires beside cells
# ------------------------------------------------------------------

# Margins by layer within which a held wire's shape stands against a
# new cell's pin or blockage shape. On M2 and V1 it is the reach of
# the kit's M2 rules (end-of-line spacing 0.025 um within 0.02 um,
# end-to-end 0.031 um, corner spacing 0.02 um) rounded up. On M1 it
# is the spacing, 0.018 um, rounded up: a held wire's M1 shapes are
# via pads on the pins of cells that stand where they stood, beside
# which the kit's cells abut by design.
proc hold_margins {} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set margins {}
    foreach {layer microns} {M1 0.020 V1 0.040 M2 0.040} {
        dict set margins $layer [expr {int(round($microns * $units))}]
    }
    return $margins
}

# Shapes in bins of two microns by layer: a dict from "layer x y" to
# a list of {x1 y1 x2 y2 owner}
proc shape_bins_add {bins_name shapes owner {margins {}}} {
    upvar $bins_name bins
    set bin [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        set margin [expr {[dict exists $margins $layer] ? [dict get $margins $layer] : 0}]
        set x1 [expr {$x1 - $margin}]; set y1 [expr {$y1 - $margin}]
        set x2 [expr {$x2 + $margin}]; set y2 [expr {$y2 + $margin}]
        for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
            for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
                dict lappend bins "$layer $bx $by" [list $x1 $y1 $x2 $y2 $owner]
            }
        }
    }
}

# The owner of the first binned shape that a shape, widened by its
# layer's margin, overlaps, or an empty string
proc shape_bins_hit {bins shape {margins {}}} {
    set bin [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    lassign $shape layer x1 y1 x2 y2
    set margin [expr {[dict exists $margins $layer] ? [dict get $margins $layer] : 0}]
    set x1 [expr {$x1 - $margin}]; set y1 [expr {$y1 - $margin}]
    set x2 [expr {$x2 + $margin}]; set y2 [expr {$y2 + $margin}]
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
            if {![dict exists $bins "$layer $bx $by"]} {
                continue
            }
            foreach entry [dict get $bins "$layer $bx $by"] {
                lassign $entry ex1 ey1 ex2 ey2 owner
                if {$x1 < $ex2 && $x2 > $ex1 && $y1 < $ey2 && $y2 > $ey1} {
                    return $owner
                }
            }
        }
    }
    return ""
}

# Cells that the ECO adds or resizes beyond their Vt flavour, or that
# stand elsewhere than in release 1.0; fillers left out
proc changed_cells {start} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} {
            continue
        }
        set name [$inst getName]
        if {![dict exists $start $name]} {
            lappend cells $inst
            continue
        }
        lassign [dict get $start $name] start_master place orient
        regsub {_ASAP7_75t_[A-Z]+$} $start_master {} start_cell
        regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {} cell
        if {$cell ne $start_cell || $place ne [$inst getLocation] || $orient ne [$inst getOrient]} {
            lappend cells $inst
        }
    }
    return $cells
}
