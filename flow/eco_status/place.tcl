# ------------------------------------------------------------------
# place.tcl   new cells into free rows beside their logic
# ------------------------------------------------------------------

source flow/common.tcl

set eco_dir     build/invar_emb_eco
set eco_reports $eco_dir/reports
file mkdir $eco_reports

read_db $eco_dir/2_patch.odb
set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------------
# Start cells and new cells
# ------------------------------------------------------------------

# The patch leaves its new cells unplaced, and every other cell is a
# start cell, which must keep its place.
set new_insts {}
set start_state [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
        lappend new_insts $inst
    } else {
        dict set start_state [$inst getName] \
            [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
}
if {![llength $new_insts]} {
    error "place: 2_patch.odb holds no unplaced cell"
}

proc empty_sites {} {
    set block [ord::get_db_block]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set sites 0
    foreach row [$block getRows] {
        incr sites [expr {[[$row getBBox] dx] / $site_width}]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isCore] && [$inst getPlacementStatus] ne "NONE"} {
            incr sites [expr {-[[$inst getMaster] getWidth] / $site_width}]
        }
    }
    return $sites
}
set empty_before [empty_sites]

# ------------------------------------------------------------------
# Start positions
# ------------------------------------------------------------------

# Each new cell starts at the centroid of the placed pins on its nets,
# and of the new cells beside it, found over a few rounds for cells that
# only meet other new cells. Clock, supply and wide nets are left out,
# since their pins lie all over the block.
proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The pins of a cell's nets up to a size: the sums of the placed pins'
# places, their count, and the new cells on the same nets
proc pin_centroid {inst limit} {
    set sum_x 0
    set sum_y 0
    set count 0
    set near {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $limit} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} {
                continue
            }
            if {[$other_inst getPlacementStatus] eq "NONE"} {
                lappend near [$other_inst getName]
            } else {
                lassign [center [$other_inst getBBox]] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        foreach bterm [$net getBTerms] {
            lassign [center [$bterm getBBox]] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    return [list $sum_x $sum_y $count $near]
}

# A cell whose nets are all wide (an inverter on a select line) takes
# them all
set fixed     [dict create]
set neighbors [dict create]
foreach inst $new_insts {
    set item [pin_centroid $inst 40]
    if {[lindex $item 2] == 0 && ![llength [lindex $item 3]]} {
        set item [pin_centroid $inst 1000000]
    }
    dict set fixed [$inst getName] [lrange $item 0 2]
    dict set neighbors [$inst getName] [lindex $item 3]
}

set position [dict create]
dict for {name item} $fixed {
    lassign $item sum_x sum_y count
    if {$count} {
        dict set position $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
}
for {set round 0} {$round < 20} {incr round} {
    set next [dict create]
    dict for {name item} $fixed {
        lassign $item sum_x sum_y count
        foreach other [dict get $neighbors $name] {
            if {[dict exists $position $other]} {
                lassign [dict get $position $other] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} {
            dict set next $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
    set position $next
}

set unanchored {}
set initial [dict create]
foreach inst $new_insts {
    set name   [$inst getName]
    set master [$inst getMaster]
    if {[dict exists $position $name]} {
        lassign [dict get $position $name] x y
    } else {
        lassign [center $core] x y
        lappend unanchored $name
    }
    set x [expr {max([$core xMin], min($x - [$master getWidth] / 2, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y - [$master getHeight] / 2, [$core yMax] - [$master getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set initial $name [list $x $y]
}

# ------------------------------------------------------------------
# Room in the fill
# ------------------------------------------------------------------

# The routed block's rows are full of filler cells, most of them one
# site wide, so that scattered fillers give no room. Adjacent fillers
# in a row form runs, and each new cell takes the stretch of a run
# nearest its centroid that is at least as wide as the cell, searched
# in tiles of 5 um. Only the fillers of that stretch are taken out,
# and the cell starts there, in the row's orientation.
set tile [expr {5 * $dbu}]
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

set by_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        lassign [$inst getLocation] x y
        dict lappend by_row $y [list $x [[$inst getMaster] getWidth] $inst]
    }
}

# Runs by number: row, then the fillers in x order. Tiles list the runs
# that reach into them.
set runs [dict create]
set run_tiles [dict create]
set run_count 0
dict for {y fillers} $by_row {
    set run {}
    set run_end ""
    foreach item [lsort -integer -index 0 $fillers] {
        lassign $item x width
        if {$run_end ne "" && $x != $run_end} {
            dict set runs [incr run_count] [list $y $run]
            set run {}
        }
        lappend run $item
        set run_end [expr {$x + $width}]
    }
    if {[llength $run]} {
        dict set runs [incr run_count] [list $y $run]
    }
}
dict for {number item} $runs {
    lassign $item y run
    set tile_y [expr {$y / $tile}]
    set first [expr {[lindex $run 0 0] / $tile}]
    set last  [expr {([lindex $run end 0] + [lindex $run end 1]) / $tile}]
    for {set tile_x $first} {$tile_x <= $last} {incr tile_x} {
        dict lappend run_tiles "$tile_x $tile_y" $number
    }
}

# The stretch of run fillers from index first that covers width, or
# {} where the run ends or a taken filler comes first
proc stretch {run first width taken} {
    set covered 0
    set end [expr {[lindex $run $first 0]}]
    for {set index $first} {$index < [llength $run]} {incr index} {
        set filler [lindex $run $index 2]
        if {[dict exists $taken $filler] || [lindex $run $index 0] != $end} {
            return {}
        }
        incr covered [lindex $run $index 1]
        set end [expr {[lindex $run $index 0] + [lindex $run $index 1]}]
        if {$covered >= $width} {
            return [lrange $run $first $index]
        }
    }
    return {}
}

set taken [dict create]
set removed_fillers {}
set without_room {}
foreach inst $new_insts {
    set master [$inst getMaster]
    lassign [$inst getLocation] x0 y0
    set width [$master getWidth]
    set tile_x [expr {($x0 + $width / 2) / $tile}]
    set tile_y [expr {$y0 / $tile}]
    set best {}
    set best_cost ""
    for {set ring 0} {![llength $best] && $ring < 40} {incr ring} {
        set seen [dict create]
        for {set dx -$ring} {$dx <= $ring} {incr dx} {
            for {set dy -$ring} {$dy <= $ring} {incr dy} {
                if {max(abs($dx), abs($dy)) != $ring} {
                    continue
                }
                set key "[expr {$tile_x + $dx}] [expr {$tile_y + $dy}]"
                if {![dict exists $run_tiles $key]} {
                    continue
                }
                foreach number [dict get $run_tiles $key] {
                    if {[dict exists $seen $number]} {
                        continue
                    }
                    dict set seen $number 1
                    lassign [dict get $runs $number] y run
                    for {set index 0} {$index < [llength $run]} {incr index} {
                        set cost [expr {abs([lindex $run $index 0] - $x0) + abs($y - $y0)}]
                        if {$best_cost ne "" && $cost >= $best_cost} {
                            continue
                        }
                        set fillers [stretch $run $index $width $taken]
                        if {[llength $fillers]} {
                            set best [list $y $fillers]
                            set best_cost $cost
                        }
                    }
                }
            }
        }
    }
    if {![llength $best]} {
        lappend without_room [$inst getName]
        continue
    }
    lassign $best y fillers
    foreach item $fillers {
        set filler [lindex $item 2]
        dict set taken $filler 1
        lappend removed_fillers [list [$filler getName] [[$filler getMaster] getName] \
                                     {*}[$filler getLocation] [$filler getOrient] [$filler getPlacementStatus]]
    }
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation [lindex $fillers 0 0] $y
}
foreach item $removed_fillers {
    odb::dbInst_destroy [$block findInst [lindex $item 0]]
}
puts "place: [llength $removed_fillers] fillers taken out, [llength $without_room] new cells found no run"

# ------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------

# Only new cells may move: start cells are locked around the placer
# and released after it.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $initial [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------
# Fill again
# ------------------------------------------------------------------

# A filler that no new cell covers comes back under its own name and
# place. The gaps left beside the new cells get new fillers of the
# same masters.
set rows_used [dict create]
foreach inst $new_insts {
    set box [$inst getBBox]
    dict lappend rows_used [$box yMin] [list [$box xMin] [$box xMax]]
}

set restored 0
set covered  {}
set filler_masters {}
set db [ord::get_db]
foreach item $removed_fillers {
    lassign $item name master_name x y orient status
    set master [$db findMaster $master_name]
    set x_max [expr {$x + [$master getWidth]}]
    set overlap 0
    if {[dict exists $rows_used $y]} {
        foreach span [dict get $rows_used $y] {
            if {[lindex $span 0] < $x_max && [lindex $span 1] > $x} {
                set overlap 1
                break
            }
        }
    }
    if {$overlap} {
        lappend covered $name
        if {$master_name ni $filler_masters} {
            lappend filler_masters $master_name
        }
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
}

set fillers_before [llength [$block getInsts]]
if {[llength $filler_masters]} {
    filler_placement -prefix eco_fill_ $filler_masters
}
set fillers_added [expr {[llength [$block getInsts]] - $fillers_before}]
global_connect
check_placement -verbose

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# No start cell moved, and only the covered fillers are gone
set moved {}
set gone  {}
dict for {name state} $start_state {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {$name ni $covered} {
            lappend gone $name
        }
    } elseif {$state ne [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]} {
        lappend moved $name
    }
}

# Rows full again where the release's were
set empty_after [empty_sites]

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set distances {}
foreach inst $new_insts {
    lassign [dict get $initial [$inst getName]] x0 y0
    lassign [$inst getLocation] x y
    lappend distances [list [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}] [$inst getName]]
}
set distances [lsort -real -decreasing -index 0 $distances]
set total 0.0
foreach item $distances {
    set total [expr {$total + [lindex $item 0]}]
}

set report [open $eco_reports/3_place.txt w]
puts $report [format "%-44s %10d" "new cells placed" [llength $new_insts]]
puts $report [format "%-44s %10d" "  without a placed neighbour (core centre)" [llength $unanchored]]
puts $report [format "%-44s %10.2f" "displacement from centroid, mean um" [expr {$total / [llength $distances]}]]
puts $report [format "%-44s %10.2f" "displacement from centroid, max um" [lindex $distances 0 0]]
puts $report [format "%-44s %10.2f" "displacement from centroid, total um" $total]
puts $report [format "%-44s %10d" "new cells without a filler run nearby" [llength $without_room]]
puts $report [format "%-44s %10d" "fillers taken out" [llength $removed_fillers]]
puts $report [format "%-44s %10d" "  put back in place" $restored]
puts $report [format "%-44s %10d" "  covered by new cells, removed" [llength $covered]]
puts $report [format "%-44s %10d" "new fillers in the gaps (eco_fill_*)" $fillers_added]
puts $report [format "%-44s %10d" "start cells moved" [llength $moved]]
puts $report [format "%-44s %10d" "start cells gone, covered fillers aside" [llength $gone]]
puts $report [format "%-44s %10d %8d" "empty row sites before, after" $empty_before $empty_after]
puts $report ""
puts $report "Empty sites before count the holes of the swept cells."
foreach name $unanchored {
    puts $report "without a placed neighbour  $name"
}
puts $report ""
puts $report "largest displacements, um"
foreach item [lrange $distances 0 9] {
    puts $report [format "  %8.2f  %s" {*}$item]
}
close $report

set channel [open $eco_reports/3_place_removed_fillers.txt w]
puts $channel [join [lsort $covered] \n]
close $channel

if {[llength $moved] || [llength $gone]} {
    error "place: [llength $moved] start cells moved and [llength $gone] are gone"
}
if {$empty_before == 0 && $empty_after != 0} {
    error "place: $empty_after row sites are left empty in rows that were full"
}

write_db $eco_dir/3_place.odb
puts "place: [llength $new_insts] cells placed, mean displacement [format %.2f [expr {$total / [llength $distances]}]] um"
