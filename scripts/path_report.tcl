# ------------------------------------------------------------------
# path_report.tcl   worst path of each class at one corner
# ------------------------------------------------------------------

source flow/common.tcl

set corner    $::env(PATH_CORNER)
set mode      $::env(PATH_MODE)
set delay     $::env(PATH_DELAY)
set database  $::env(PATH_DB)
set spef      $::env(PATH_SPEF)
set sdc_files $::env(PATH_SDC)
set report    $::env(PATH_REPORT)

foreach file [concat $database $spef $sdc_files] {
    if {![file exists $file]} {
        error "path_report: $file not found"
    }
}

read_libraries [list $corner]
read_db $database
read_spef -corner $corner $spef
set ::clock_tree_built 1
foreach file $sdc_files {
    read_sdc $file
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------

# Each class is named by its endpoint, or by its startpoint where the
# path leaves a macro or a port. The first match in the list wins.
proc instance_of {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    get_full_name [get_cells -of_objects $pin]
}

proc port_group {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(west_[a-z]+|east_[a-z]+|ahb|scan)_} $name -> group]} {
        return $group
    }
    return $name
}

proc path_class {path} {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set from  [instance_of $start]
    set to    [instance_of $end]

    # A path of the reset's max-delay bound has no clock at one end
    if {![catch {get_full_name [get_property $path startpoint_clock]} start_name]
        && ![catch {get_full_name [get_property $path endpoint_clock]} end_name]
        && $start_name ne $end_name} {
        return "crossing $start_name to $end_name"
    }
    if {$from eq ""} { return "input [port_group $start]" }
    if {$to eq ""}   { return "output [port_group $end]" }
    switch -glob -- $to {
        u_back.u_adder_array.*  {
            if {[string match *u_psum* $from] || [string match *u_slice* $from]} { return "accumulate loop" }
            if {[string match u_back.u_staging.* $from]}                       { return "staging read to adders" }
            return "adder array"
        }
        u_back.u_drain.*        { return "drain read" }
        u_back.west_sadd_*      { return "scatter-add port registers" }
        u_back.west_rreq_*      { return "read-request port registers" }
        u_front.u_sorter.*      { return "sorter lanes" }
        u_front.u_merger.*      { return "merger loop" }
        u_front.u_dedup.* - u_front.u_map.* { return "dedup" }
        u_back.u_translation.*  { return "translation" }
        u_back.u_staging.*      { return "staging" }
        u_back.u_grad_ingress.* { return "gradient ingress" }
        u_front.u_ingress.*     { return "ID ingress" }
        u_ahb_slave.*           { return "AHB slave" }
        u_control.* - u_status_xfer.* { return "control and status" }
    }
    set units [lsearch -all -inline -regexp [lrange [split $to {./}] 0 1] {^u_}]
    return "other [join $units .]"
}

# ------------------------------------------------------------------
# Worst path of each class
# ------------------------------------------------------------------

set paths [find_timing_paths -path_delay $delay -group_path_count 200000 \
               -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
    error "path_report: no timed path in mode $mode at $corner"
}

# Path objects are gone once another report runs, so each class keeps
# only its figures and the names of its ends.
array set worst {}
array set count {}
foreach path $paths {
    set class [path_class $path]
    if {![info exists worst($class)]} {
        set worst($class) [list [get_property $path slack] \
                               [get_full_name [get_property $path startpoint]] \
                               [get_full_name [get_property $path endpoint]]]
        set count($class) 0
    }
    incr count($class)
}
set endpoints [llength $paths]
unset paths

set classes [lsort -command {apply {{a b} {
    set slack_a [lindex $::worst($a) 0]
    set slack_b [lindex $::worst($b) 0]
    expr {$slack_a < $slack_b ? -1 : $slack_a > $slack_b}
}}} [array names worst]]

set out [open $report w]
puts $out [format "%s paths, mode %s, corner %s, %d endpoints, parasitics %s" \
               [expr {$delay eq "max" ? "setup" : "hold"}] $mode $corner $endpoints $spef]
puts $out ""
puts $out [format "%-36s %10s %9s  %s" class "slack ps" endpoints "startpoint -> endpoint"]
foreach class $classes {
    lassign $worst($class) slack start end
    puts $out [format "%-36s %10.1f %9d  %s -> %s" $class $slack $count($class) $start $end]
}

# Each worst path in full, for the excerpts of the run records
foreach class $classes {
    lassign $worst($class) slack start end
    set from [expr {[llength [get_ports -quiet $start]] ? [get_ports $start] : [get_pins $start]}]
    set to   [expr {[llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins $end]}]
    sta::redirect_string_begin
    report_checks -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
        -from $from -to $to
    puts $out "\n==== $class\n[sta::redirect_string_end]"
}
close $out
puts "path_report: [llength $classes] classes written to $report"
