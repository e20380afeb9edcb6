# ------------------------------------------------------------------
# unit_count.tcl   placed instances and area by unit
# ------------------------------------------------------------------

set database $::env(UNIT_DB)
set report   $::env(UNIT_REPORT)
if {![file exists $database]} {
    error "unit_count: $database not found"
}
read_db $database
set block [ord::get_db_block]

# Cells that the flow adds are counted by the prefix that each tool
# gives them. The others belong to the first two levels of their name
# that are units, with the macros in their unit.
set flow_prefixes {hold clkbuf clkload clock_ input output place rebuffer split wire}

array set count {}
array set area {}
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$inst getName]
    if {[regexp {FILLER|TAPCELL|DECAP} [$master getName]]} {
        incr fill
        continue
    }
    set unit top
    set parts [split $name {./}]
    if {[string match u_* [lindex $parts 0]]} {
        set unit [lindex $parts 0]
        if {[string match u_* [lindex $parts 1]] && ![string match *_sync [lindex $parts 1]]} {
            set unit "$unit.[lindex $parts 1]"
        }
    }
    foreach prefix $flow_prefixes {
        if {[regexp "^${prefix}\[0-9_\]" $name] || ($prefix eq "clock_" && [string match clock_* $name])} {
            set unit "flow: $prefix"
            break
        }
    }
    if {![info exists count($unit)]} {
        set count($unit) 0
        set area($unit) 0.0
    }
    incr count($unit)
    set area($unit) [expr {$area($unit) + [$master getWidth] * [$master getHeight] / 1e6}]
}

set total 0
set lines [list [format "%-28s %10s %12s" unit instances "area um2"]]
foreach unit [lsort [array names count]] {
    lappend lines [format "%-28s %10d %12.1f" $unit $count($unit) $area($unit)]
    incr total $count($unit)
}
lappend lines [format "%-28s %10d" "total, macros included" $total]
lappend lines [format "%-28s %10d" "fill and taps, not counted" $fill]
if {$total == 0} {
    error "unit_count: no instance in $database"
}
set out [open $report w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
