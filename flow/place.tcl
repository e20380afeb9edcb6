# ------------------------------------------------------------------
# place.tcl   global and detailed placement with placed timing
# ------------------------------------------------------------------

source flow/common.tcl

read_libraries {slow}
read_db $result_dir/3_2_pdn.odb

# ------------------------------------------------------------------
# Constraint checks
# ------------------------------------------------------------------

# A constraint that matches nothing is only a warning in OpenSTA, so the
# messages of the read are kept and searched.
utl::teeStringBegin
read_flow_sdc
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -line {not found|no valid objects} $sdc_log]
if {$unmatched > 0} {
    error "place: $unmatched warnings of constraints that match nothing"
}

# Unconstrained or unclocked endpoints, missing port delays, loops
if {![check_setup -verbose]} {
    error "place: check_setup found unconstrained or unclocked logic"
}

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $dont_use_cells

# ------------------------------------------------------------------
# Routing model
# ------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_macro_extension 2

# ------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------

buffer_ports -inputs -outputs

# Each port buffer is the only cell on its port's net. The nets are
# held, so that no later repair removes a buffer and leaves a port to
# a long wire.
set block [ord::get_db_block]
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {[$inst getSourceType] eq "TIMING" && [string match BUF* [[$inst getMaster] getName]]} {
        lappend port_buffers $inst $bterm
        $net setDoNotTouch 1
    }
}
puts "port buffers       [expr {[llength $port_buffers] / 2}]"

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

# A quarter of the room above an even spread is left for repair, hold
# buffers and the clock tree.
set uniform_density [gpl::get_global_placement_uniform_density]
set place_density   [expr {$uniform_density + 0.25 * (1.0 - $uniform_density)}]
puts [format "placement density  %.3f (uniform %.3f)" $place_density $uniform_density]

# First pass without the ports, then the pins again within their ranges
global_placement -skip_io -density $place_density
source flow/pins.tcl

# Each timing-driven step rebuffers every net, which took about 20
# minutes at 100,000 instances, so there is one step, late in the
# spreading. CI leaves it out, since it changes nothing that CI checks.
set timing_mode {-timing_driven -timing_driven_net_reweight_overflow {30}}
if {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"} {
    set timing_mode {}
}

global_placement \
    -density            $place_density \
    -routability_driven \
    {*}$timing_mode

# ------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------

# New buffers join the supply nets here, and every supply pin must.
proc connect_supplies {} {
    global_connect
    set unconnected 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr unconnected
            }
        }
    }
    if {$unconnected > 0} {
        error "place: $unconnected supply pins are on no net"
    }
}

# ------------------------------------------------------------------
# Port buffers at their pins
# ------------------------------------------------------------------

# The placer leaves a port buffer beside the register that feeds it,
# up to 170 um from a west pin on run r10. The wide west_sadd_data bus
# then ran to its pins on BUFx2 drivers, and its extracted capacitance
# was about half again the estimate, so seven ports missed the slew
# limit. With each buffer at its pin, the long wire lies inside the
# block, where repair buffers it against the cells' own limits.
set core [$block getCoreArea]
foreach {inst bterm} $port_buffers {
    set pin    [$bterm getBBox]
    set master [$inst getMaster]
    set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    $inst setLocation $x $y
}

connect_supplies
write_db $result_dir/4_1_global_place.odb

# CI stops here, before repair, so slack is not reported
if {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"} {
    exit
}

# ------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------

repair_design

# Sizing and Vt swaps on the paths still short at ideal clocks, with a
# little margin for the wires that detailed placement adds
estimate_parasitics -placement
repair_timing -setup -setup_margin 15 -max_passes 8

detailed_placement
optimize_mirroring
connect_supplies

check_placement -verbose

# ------------------------------------------------------------------
# Placed timing at SS
# ------------------------------------------------------------------

estimate_parasitics -placement

report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $report_dir/place_checks.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/place_electrical.rpt

write_db  $result_dir/4_place.odb
write_def $result_dir/4_place.def

# Worst path to each endpoint of clk_core, by kind of path and by the
# unit at the end (the first two levels of the instance name)
proc path_class {start end} {
    set start_port [get_property $start is_port]
    set end_port   [get_property $end is_port]
    set start_cell [expr {$start_port ? "" : [get_property [get_cells -of_objects $start] ref_name]}]
    set end_cell   [expr {$end_port ? "" : [get_property [get_cells -of_objects $end] ref_name]}]
    if {$start_port && $end_port}          { return feedthrough }
    if {$start_port}                       { return input }
    if {$end_port}                         { return output }
    if {[string match fake* $start_cell]}  { return macro_read }
    if {[string match fake* $end_cell]}    { return macro_write }
    return register
}

proc unit_of {pin} {
    if {[get_property $pin is_port]} { return port }
    set path [split [get_property [get_cells -of_objects $pin] full_name] {./}]
    set units [lsearch -all -inline -regexp [lrange $path 0 1] {^u_}]
    expr {$units eq {} ? "top" : [join $units .]}
}

set paths [find_timing_paths -path_delay max -group_path_count 100000 \
               -endpoint_path_count 1 -sort_by_slack]
set endpoints   0
set core_worst  ""
set core_tns    0.0
array set count {}
array set worst {}
foreach path $paths {
    # A path of the reset's max-delay bound ends on no clock object
    set end_clock [get_property $path endpoint_clock]
    if {[catch {get_property $end_clock full_name} clock_name] || $clock_name ne "clk_core"} { continue }
    set slack [get_property $path slack]
    incr endpoints
    set core_worst [expr {$core_worst eq "" ? $slack : min($core_worst, $slack)}]
    set core_tns   [expr {$core_tns + min(0.0, $slack)}]

    set key "[path_class [get_property $path startpoint] [get_property $path endpoint]] [unit_of [get_property $path endpoint]]"
    if {![info exists count($key)]} {
        set count($key) 0
        set worst($key) $slack
    }
    if {$slack < 0} { incr count($key) }
    set worst($key) [expr {min($worst($key), $slack)}]
}
if {$endpoints == 0} {
    error "place: no timed endpoint on clk_core"
}

set lines [list [format "clk_core  %d endpoints  worst slack %.1f ps  TNS %.1f ps" \
                     $endpoints $core_worst $core_tns] ""]
lappend lines [format "%-12s %-40s %10s %8s" class unit "worst ps" failing]
foreach key [lsort -command {apply {{a b} {
    expr {$::worst($a) < $::worst($b) ? -1 : $::worst($a) > $::worst($b)}
}}} [array names worst]] {
    lappend lines [format "%-12s %-40s %10.1f %8d" {*}$key $worst($key) $count($key)]
}
set report [open $report_dir/place_paths.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
