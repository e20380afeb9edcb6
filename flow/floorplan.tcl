# ------------------------------------------------------------------
# floorplan.tcl   outline, macros, keep-outs, rows and taps
# ------------------------------------------------------------------

source flow/common.tcl

read_libraries {slow}
read_db $result_dir/2_scan.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Grids
# ------------------------------------------------------------------

set site_name    asap7sc7p5t
set site_width   0.054
set row_height   0.270

# M4 tracks start at 0.012 um with a pitch of 0.048 um, and every macro
# pin is 0.060 um above the macro's lower edge. A macro whose lower edge
# is a multiple of 0.048 um therefore has all its pins on track.
set pin_track    0.048

proc snap_down {value pitch {origin 0.0}} {
    expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}

proc snap_up {value pitch {origin 0.0}} {
    expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}
}

# Area in um2 of the cells, the macros or both among the instances that
# match a name pattern. Taps and endcaps are never counted.
proc instance_area {pattern kind} {
    set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_WELLTAP" || ![string match $pattern [$inst getName]]} {
            continue
        }
        if {$kind eq "all" || ($kind eq "macros") == [$master isBlock]} {
            set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
        }
    }
    return $area
}

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# The outline is 2:1 and sized for 52% utilization of the core by the
# cells and macros of the scan netlist. CORE_ROWS fixes the size once the
# RTL is frozen. The side margins are twice the top and bottom ones, so
# that the die is 2:1 as well.
set target_utilization  0.52

set netlist_area [instance_area * all]
set core_rows    [expr {int(ceil(sqrt($netlist_area / $target_utilization / 2.0) / $row_height))}]
if {[info exists ::env(CORE_ROWS)] && $::env(CORE_ROWS) ne ""} {
    set core_rows $::env(CORE_ROWS)
}
set core_height  [expr {$core_rows * $row_height}]
set core_width   [expr {2 * $core_height}]
set margin_y     1.080
set margin_x     [expr {2 * $margin_y}]
set die_width    [expr {$core_width + 2 * $margin_x}]
set die_height   [expr {$core_height + 2 * $margin_y}]

initialize_floorplan \
    -site       $site_name \
    -die_area   [list 0 0 $die_width $die_height] \
    -core_area  [list $margin_x $margin_y \
                      [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

set core     [$block getCoreArea]
set core_lx  [expr {[$core xMin] / double($dbu)}]
set core_ly  [expr {[$core yMin] / double($dbu)}]
set core_ux  [expr {[$core xMax] / double($dbu)}]
set core_uy  [expr {[$core yMax] / double($dbu)}]

# ------------------------------------------------------------------
# Macro queries
# ------------------------------------------------------------------

# Ordered by bank or slice index
proc macros_of {master_name count} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    if {[llength $names] != $count} {
        error "floorplan: found [llength $names] instances of $master_name, expected $count"
    }
    lmap name [lsort -dictionary $names] { [ord::get_db_block] findInst $name }
}

proc macro_width {inst} {
    expr {[[$inst getMaster] getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc macro_height {inst} {
    expr {[[$inst getMaster] getHeight] / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

# Every macro has its pins on the west edge in R0, and MY turns them east.
proc place_at {inst x y orientation} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# Pins face each other across the channel. Returns the next site east.
proc place_facing_pair {west east x y channel} {
    global core_lx site_width
    place_at $west $x $y MY
    set east_x [snap_up [expr {$x + [macro_width $west] + $channel}] $site_width $core_lx]
    place_at $east $east_x $y R0
    snap_up [expr {$east_x + [macro_width $east]}] $site_width $core_lx
}

set sort_buffers  [macros_of fakeram_256x64     4]
set dedup_maps    [macros_of fakeram7_256x32    2]
set staging       [macros_of fakeram7_64x256    2]
set partial_sums  [macros_of fakeregfile_128x64 8]

# ------------------------------------------------------------------
# North band: sort buffers and dedup map
# ------------------------------------------------------------------

# Sorter in the north-west corner beside the ID pins, then the pairs
# abutting back to back
set sorter_width  37.800
set pair_channel  19.980

set north_y [snap_down [expr {$core_uy - [macro_height [lindex $sort_buffers 0]]}] $pin_track]
set x       [snap_up [expr {$core_lx + $sorter_width}] $site_width $core_lx]

foreach {west east} $sort_buffers {
    set x [place_facing_pair $west $east $x $north_y $pair_channel]
}
place_facing_pair {*}$dedup_maps $x $north_y $pair_channel

# ------------------------------------------------------------------
# South-west: staging
# ------------------------------------------------------------------

# West column for the port registers of the four west links
set west_column  16.200

set staging_x [snap_up [expr {$core_lx + $west_column}] $site_width $core_lx]
set staging_y [snap_up $core_ly $pin_track]
place_facing_pair {*}$staging $staging_x $staging_y $pair_channel

# ------------------------------------------------------------------
# Centre: partial sums
# ------------------------------------------------------------------

# Two rows of four, pins west. Each slice's adders, forwarding, widening
# and rounding take the room west of its own macro and above and below
# it, so the slice pitch is set by the netlist's adder-array area over
# half the height below the north band.
set slice_density  0.70
set east_column    16.200

set adder_area   [instance_area u_back.u_adder_array.* cells]
set psum_width   [macro_width  [lindex $partial_sums 0]]
set psum_height  [macro_height [lindex $partial_sums 0]]
set band_height  [expr {$north_y - $core_ly}]
set slice_pitch  [expr {($adder_area / 8 / $slice_density + $psum_width * $psum_height) / ($band_height / 2)}]
set slice_pitch  [snap_up [expr {max($slice_pitch, $psum_width + 14.0)}] $site_width]
set psum_west    [snap_down [expr {$core_ux - $east_column - 3 * $slice_pitch - $psum_width}] $site_width $core_lx]
set psum_north_y [snap_down [expr {$core_ly + 0.75 * $band_height - $psum_height / 2}] $pin_track]
set psum_south_y [snap_down [expr {$core_ly + 0.25 * $band_height - $psum_height / 2}] $pin_track]
puts [format "slice pitch   %8.2f um for %.0f um2 of adder array" $slice_pitch $adder_area]

foreach inst $partial_sums {
    set slice  [lsearch $partial_sums $inst]
    set column [expr {$slice % 4}]
    set y      [expr {$slice < 4 ? $psum_north_y : $psum_south_y}]
    set x      [expr {$psum_west + $column * $slice_pitch}]
    place_at $inst $x $y R0
}

# ------------------------------------------------------------------
# Macro legality
# ------------------------------------------------------------------

set macros [concat $sort_buffers $dedup_maps $staging $partial_sums]
set grid   [$tech getManufacturingGrid]

foreach inst $macros {
    set box  [$inst getBBox]
    set name [$inst getName]

    # Core, grids and tracks
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "floorplan: $name is off the manufacturing grid"
    }
    if {([$box xMin] - [$core xMin]) % round($site_width * $dbu)} {
        error "floorplan: $name is off the site grid"
    }
    if {[$box yMin] % round($pin_track * $dbu)} {
        error "floorplan: $name has its pins off the M4 tracks"
    }

    # Overlap
    foreach other $macros {
        if {$other eq $inst} { continue }
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
            [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            error "floorplan: $name overlaps [$other getName]"
        }
    }
}

# ------------------------------------------------------------------
# Hold-buffer keep-outs
# ------------------------------------------------------------------

# The typical-only macro views ask for 50 ps of hold at FF. A soft
# blockage along each pin edge, sized for four hold buffers an input at
# half density, keeps global placement out of the room they will need.
set hold_buffers_per_input  4
set hold_buffer_area        [expr {0.270 * 0.270}]
set keepout_density         0.5

foreach inst $macros {

    # Strip width
    set inputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            incr inputs
        }
    }
    set strip [expr {$inputs * $hold_buffers_per_input * $hold_buffer_area /
                     ([macro_height $inst] * $keepout_density)}]
    set strip [snap_up $strip $site_width]

    # Pin side
    set box   [$inst getBBox]
    set lx    [expr {[$box xMin] / double($dbu)}]
    set ux    [expr {[$box xMax] / double($dbu)}]
    set ly    [expr {[$box yMin] / double($dbu)}]
    set uy    [expr {[$box yMax] / double($dbu)}]
    if {[$inst getOrient] eq "MY"} {
        set region [list $ux $ly [expr {$ux + $strip}] $uy]
    } else {
        set region [list [expr {$lx - $strip}] $ly $lx $uy]
    }
    create_blockage -region $region -soft
    puts [format "keep-out  %-60s %5.2f um  %3d inputs" [$inst getName] $strip $inputs]
}

# ------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------

# Rows stop short of every macro, so endcaps and taps stay off the M4
# pin edge. The 25 um checkerboard leaves no cell further than about
# 18 um from a tap along either well, beside macros too.
set tap_cell      TAPCELL_ASAP7_75t_R
set row_halo_x    1.080
set row_halo_y    0.540

tapcell \
    -tapcell_master  $tap_cell \
    -endcap_master   $tap_cell \
    -distance        25 \
    -halo_width_x    $row_halo_x \
    -halo_width_y    $row_halo_y

# ------------------------------------------------------------------
# Pins and utilization
# ------------------------------------------------------------------

source flow/pins.tcl

# Cell and macro area
set cell_area   [instance_area * cells]
set macro_area  [instance_area * macros]
set core_area   [expr {$core_width * $core_height}]

# Utilization report
puts [format "core          %8.2f x %6.2f um" $core_width $core_height]
puts [format "cell area     %8.0f um2" $cell_area]
puts [format "macro area    %8.0f um2" $macro_area]
puts [format "utilization   %8.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "rows          %8d" $core_rows]

write_db $result_dir/3_1_floorplan.odb
