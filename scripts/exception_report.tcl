# ------------------------------------------------------------------
# exception_report.tcl   timing exceptions of one mode, with endpoints
# ------------------------------------------------------------------

source flow/common.tcl

set mode      $::env(EXCEPTION_MODE)
set sdc_files $::env(EXCEPTION_SDC)
set database  $::env(EXCEPTION_DB)
set report    $::env(EXCEPTION_REPORT)
set listing   [file rootname $report]_endpoints.txt

read_libraries {slow}
read_db $database
set_thread_count $threads
set ::clock_tree_built 1

# ------------------------------------------------------------------
# Recorded commands
# ------------------------------------------------------------------

# Path exceptions are held back until each has been counted, so that
# none hides the paths of another. Delay limits and case values are
# applied at once, since a delay limit times paths that have no clock.
set held_commands    {set_false_path set_multicycle_path set_clock_groups}
set applied_commands {set_max_delay set_min_delay set_case_analysis}

# Commands that change what is timed but that this report can't count.
# Any of them in a mode fails the report.
set uncounted_commands {
    set_disable_timing set_logic_zero set_logic_one set_logic_dc
    set_sense set_clock_sense set_data_check set_max_time_borrow
    unset_path_exceptions unset_case_analysis
}

set all_commands [concat $held_commands $applied_commands $uncounted_commands]
set calls {}
set this_script [file normalize [info script]]

# File and line of the SDC command that made the call
proc call_site {} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] ne $::this_script} {
            return [list [file normalize [dict get $frame file]] [dict get $frame line]]
        }
    }
    return {? ?}
}

# The timer reads the text of each calling frame as a list, so the
# real command is called through a plain list.
proc record {command arguments} {
    lappend ::calls [list $command [call_site] $arguments]
    if {$command ni $::held_commands} {
        set real [list ::real_$command {*}$arguments]
        uplevel #0 $real
    }
}

foreach command $all_commands {
    if {[info commands ::$command] eq ""} {
        continue
    }
    rename ::$command ::real_$command
    proc ::$command {args} "record $command \$args"
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# Each file at global level, in the order of the mode's list, as
# sign-off reads them.
foreach file $sdc_files {
    uplevel #0 [list source $file]
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set problems {}

# Every exception line of the files must have been read
set sites {}
foreach call $calls {
    dict set sites [join [lindex $call 1] :] 1
}
set command_pattern "^\\s*([join $all_commands |])\\M"
foreach file $sdc_files {
    set channel [open $file]
    set number 0
    foreach line [split [read $channel] \n] {
        incr number
        if {[regexp $command_pattern $line]} {
            set site [file normalize $file]:$number
            if {![dict exists $sites $site]} {
                lappend problems "$file:$number: exception line not read: [string trim $line]"
            }
        }
    }
    close $channel
}

# ------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------

set value_options {
    -from -to -through -rise_from -fall_from -rise_to -fall_to
    -rise_through -fall_through -comment -name -group
}
set path_options {
    -from -to -through -rise_from -fall_from -rise_to -fall_to
    -rise_through -fall_through
}
set allowed_options [dict create \
    set_false_path      [concat $path_options -setup -hold -reset_path -comment] \
    set_multicycle_path [concat $path_options -setup -hold -start -end -reset_path -comment] \
    set_max_delay       [concat $path_options -ignore_clock_latency -probe -reset_path -comment] \
    set_min_delay       [concat $path_options -ignore_clock_latency -probe -reset_path -comment] \
    set_clock_groups    {-name -group -asynchronous -logically_exclusive -physically_exclusive -allow_paths -comment}]

# Filters and timing sides of one path exception. An option that is
# not listed, or a missing or extra value, is an error.
proc parse_exception {command arguments} {
    set filter {}
    set groups {}
    set flags {}
    set values {}
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set word [lindex $arguments $at]
        if {[string match -* $word] && ![string is double -strict $word]} {
            if {$word ni [dict get $::allowed_options $command]} {
                error "option $word is not counted"
            }
            if {$word in $::value_options} {
                if {$at + 1 >= [llength $arguments]} {
                    error "option $word has no value"
                }
                set value [lindex $arguments [incr at]]
                if {$word eq "-group"} {
                    lappend groups $value
                } elseif {$word in $::path_options} {
                    if {![llength $value]} {
                        error "option $word matches no object"
                    }
                    lappend filter $word $value
                }
            } else {
                lappend flags $word
            }
        } else {
            lappend values $word
        }
    }
    set needed [expr {$command in {set_max_delay set_min_delay set_multicycle_path} ? 1 : 0}]
    if {[llength $values] != $needed} {
        error "expected $needed value, found [llength $values]: $values"
    }

    # Timing sides
    switch $command {
        set_max_delay   { set sides max }
        set_min_delay   { set sides min }
        set_multicycle_path {
            set sides [expr {"-hold" in $flags ? "min" : "max"}]
        }
        default {
            set sides {}
            if {"-hold" ni $flags} { lappend sides max }
            if {"-setup" ni $flags} { lappend sides min }
        }
    }

    # One filter per ordered pair of clock groups
    set filters [list $filter]
    if {$command eq "set_clock_groups"} {
        if {[llength $groups] == 1} {
            set rest [lmap clock [all_clocks] { if {$clock in [lindex $groups 0]} continue; set clock }]
            lappend groups $rest
        }
        set filters {}
        foreach one $groups {
            foreach other $groups {
                if {$one ne $other} {
                    lappend filters [list -from $one -to $other]
                }
            }
        }
    }
    return [list $sides $filters [lindex $values 0]]
}

# Endpoints with a timed path under the filters: {pin startpoint}
proc endpoints {sides filters} {
    set found {}
    foreach side $sides {
        foreach filter $filters {
            foreach end [find_timing_paths -path_delay $side {*}$filter \
                             -group_path_count 100000000 -endpoint_path_count 1] {
                set pin [get_full_name [$end pin]]
                if {![dict exists $found $pin]} {
                    dict set found $pin [get_full_name [get_property $end startpoint]]
                }
            }
        }
    }
    return $found
}

# Object list as written in the table
proc describe {objects} {
    if {![llength $objects]} {
        return "-"
    }
    set names [lmap object $objects { expr {[catch { get_full_name $object } name] ? [get_name $object] : $name} }]
    if {[llength $names] <= 2} {
        return [join $names " "]
    }
    set kind [lindex [split [lindex $objects 0] _] end]
    return "[llength $names] [string tolower $kind]s"
}

proc option_value {arguments options} {
    set found {}
    foreach option $options {
        set at [lsearch -exact $arguments $option]
        if {$at >= 0} {
            lappend found {*}[lindex $arguments $at+1]
        }
    }
    return $found
}

# Worst path of every endpoint on both sides, as lists of pins
proc worst_paths {} {
    set found {}
    foreach side {max min} {
        foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
            dict lappend found [list $side [$end pin]] [join [[$end path] pins]]
        }
    }
    return $found
}

# Register data pins and outputs at a constant value
proc constant_pins {} {
    set found {}
    set outputs [lmap port [all_outputs] { sta::get_port_pin $port }]
    foreach pin [concat [all_registers -data_pins] $outputs] {
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            dict set found $pin 1
        }
    }
    return $found
}

proc short_site {site} {
    return [string map [list [pwd]/ ""] [join $site :]]
}

# ------------------------------------------------------------------
# Path exceptions
# ------------------------------------------------------------------

set rows {}
set listing_lines {}
set excepted_either 0

foreach call $calls {
    lassign $call command site arguments
    set where [short_site $site]
    if {$command in $uncounted_commands} {
        lappend problems "$where: $command is not counted by this report"
        continue
    }
    if {$command eq "set_case_analysis"} {
        continue
    }
    if {[catch { parse_exception $command $arguments } parsed]} {
        lappend problems "$where: $command cannot be parsed: $parsed"
        continue
    }
    lassign $parsed sides filters value

    set counted [endpoints $sides $filters]
    set either  [endpoints {max min} $filters]
    incr excepted_either [dict size $either]

    set from [describe [option_value $arguments {-from -rise_from -fall_from}]]
    set to   [describe [option_value $arguments {-to -rise_to -fall_to}]]
    set through [option_value $arguments {-through -rise_through -fall_through}]
    if {[llength $through]} {
        append to " through [describe $through]"
    }
    if {$command eq "set_clock_groups"} {
        set from [join [lmap group [option_value $arguments -group] { describe $group }] " | "]
    }
    set kind [string map {set_ ""} $command]
    if {$value ne ""} {
        append kind " [format %g $value]"
    }
    lappend rows [list $where $kind [join $sides /] $from $to [dict size $counted] [dict size $either]]
    if {![dict size $counted]} {
        lappend problems "$where: $command matches no timed endpoint on the [join $sides /] side"
    }
    dict for {pin start} $counted {
        lappend listing_lines "$where  $pin  from $start"
    }
}

# Held-back exceptions in their order
foreach call $calls {
    lassign $call command site arguments
    if {$command in $held_commands} {
        set real [list ::real_$command {*}$arguments]
        uplevel #0 $real
    }
}

# ------------------------------------------------------------------
# Timed endpoints
# ------------------------------------------------------------------

set timed {}
foreach side {max min} {
    set pins {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        dict set pins [$end pin] 1
    }
    dict set timed $side [dict size $pins]
}

# ------------------------------------------------------------------
# Case values
# ------------------------------------------------------------------

# An endpoint counts under a case value when its worst path with the
# value lifted is no longer a path once the value is set again. A case
# value matches nothing when it neither changes a worst path nor holds
# a register input or an output at a constant.
set case_calls [lmap call $calls { if {[lindex $call 0] ne "set_case_analysis"} continue; set call }]
if {[llength $case_calls]} {
    set held [worst_paths]
    set held_constant [constant_pins]
}
foreach call $case_calls {
    lassign $call command site arguments
    set where [short_site $site]
    lassign $arguments value pins
    real_unset_case_analysis $pins
    set lifted [worst_paths]
    set lifted_constant [constant_pins]
    set real [list ::real_set_case_analysis {*}$arguments]
    uplevel #0 $real

    set constant 0
    dict for {pin _} $held_constant {
        if {![dict exists $lifted_constant $pin]} {
            incr constant
        }
    }

    set changed {}
    dict for {key paths} $lifted {
        set now [expr {[dict exists $held $key] ? [dict get $held $key] : {}}]
        foreach path $paths {
            if {$path ni $now} {
                dict set changed [lindex $key 1] [get_full_name [lindex [split $path] end]]
                break
            }
        }
    }
    lappend rows [list $where "case_analysis $value" max/min [describe $pins] "$constant inputs held" [dict size $changed] -]
    if {![dict size $changed] && !$constant} {
        lappend problems "$where: set_case_analysis changes no worst path and holds no register input or output"
    }
    dict for {pin start} $changed {
        lappend listing_lines "$where  [get_full_name $pin]  from $start"
    }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set excepted 0
foreach row $rows {
    if {![string match case_analysis* [lindex $row 1]]} {
        incr excepted [lindex $row 5]
    }
}

set lines {}
lappend lines "mode        $mode"
lappend lines "database    $database"
if {![catch { exec git rev-parse --short HEAD } commit]} {
    lappend lines "commit      $commit"
}
lappend lines "constraints [join $sdc_files { }]"
lappend lines "liberty     slow corner, no parasitics"
lappend lines ""
set format "%-32s %-22s %-8s %-40s %-40s %9s %9s"
lappend lines [format $format line kind side from to endpoints "max/min"]
foreach row $rows {
    lappend lines [format $format {*}$row]
}
lappend lines ""
lappend lines [format "timed endpoints, setup  %d" [dict get $timed max]]
lappend lines [format "timed endpoints, hold   %d" [dict get $timed min]]
lappend lines [format "path exception endpoints, own side   %d" $excepted]
lappend lines [format "path exception endpoints, max/min    %d" $excepted_either]
lappend lines ""
if {[llength $problems]} {
    foreach problem $problems {
        lappend lines "FAIL $problem"
    }
} else {
    lappend lines "PASS"
}

set channel [open $report w]
puts $channel [join $lines \n]
close $channel
set channel [open $listing w]
puts $channel [join $listing_lines \n]
close $channel
puts [join $lines \n]

if {[llength $problems]} {
    exit 1
}
