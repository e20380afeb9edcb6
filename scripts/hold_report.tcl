# ------------------------------------------------------------------
# hold_report.tcl   hold buffers by endpoint, macro clock lead
# ------------------------------------------------------------------

source flow/common.tcl

set corner    $::env(HOLD_CORNER)
set database  $::env(HOLD_DATABASE)
set report    $::env(HOLD_REPORT)

read_libraries [list $corner]
read_db $database
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

set block     [ord::get_db_block]
set problems  {}

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# Extracted on a routed database, estimated from placement before
if {[grt::have_detailed_route $block]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    set spef [file rootname $report].spef
    write_spef $spef
    read_spef $spef
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------

proc unit_of {name} {
    if {[regexp {^(u_[^./]+(\.u_[^./]+)?)} $name -> unit]} {
        return $unit
    }
    return top
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Class of a hold path by its endpoint, then by its startpoint
proc path_class {path} {
    set end   [get_property $path endpoint]
    set start [get_property $path startpoint]
    if {[get_property $end is_port]} {
        return port_output
    }
    set cell [get_cells -of_objects $end]
    if {[get_property $cell ref_name] in $::macro_names} {
        return macro
    }
    set pin [get_property $end lib_pin_name]
    if {$pin eq "SI"} {
        return scan_in
    }
    if {$pin eq "SE"} {
        return scan_enable
    }
    if {[get_property $start is_port]} {
        return port_input
    }
    return register
}

# Hold buffers on a path, by name
proc hold_buffers_on {path} {
    set found {}
    foreach point [get_property $path points] {
        if {[regexp {^(hold[0-9]+)/Y$} [get_full_name [get_property $point pin]] -> name]} {
            lappend found $name
        }
    }
    return $found
}

# Endpoint and class of each hold buffer's paths, into buffer_class
# and ends. A second search frees the paths of the first, so each
# result is read at once.
proc take {paths} {
    foreach path $paths {
        set class [path_class $path]
        set end   [get_full_name [get_property $path endpoint]]
        dict set ::ends $class $end [get_property $path slack]
        foreach name [hold_buffers_on $path] {
            dict lappend ::buffer_class $name [list $class $end]
        }
    }
}

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# A built tree puts buffers or inverters between each clock port and
# its registers. Before the tree the port net reaches them directly.
foreach clock {clk_core clk_fabric} {
    set tree_cells 0
    set nets [list [[$block findBTerm $clock] getNet]]
    for {set k 0} {$k < [llength $nets]} {incr k} {
        foreach iterm [[lindex $nets $k] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
                continue
            }
            incr tree_cells
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend nets $output
            }
        }
    }
    if {$tree_cells == 0} {
        lappend problems "no clock tree: the $clock port net drives no buffer or inverter"
    }
}

# ------------------------------------------------------------------
# Hold buffers by endpoint class
# ------------------------------------------------------------------

# repair_timing -hold names every buffer that it inserts hold<N>, at
# the top of the hierarchy, where the netlist has no such name of its
# own.
set hold_pins {}
set masters   [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} {
        continue
    }
    set master [[$inst getMaster] getName]
    dict incr masters $master
    if {[regexp {^BUF} $master]} {
        lappend hold_pins [get_pins [$inst getName]/Y]
    } else {
        lappend problems "[$inst getName] is a $master, not a buffer"
    }
}
set buffers [tcl::mathop::+ 0 {*}[dict values $masters]]
if {$buffers == 0} {
    lappend problems "no hold buffer (no instance named hold<N>)"
}

# Each buffer takes the class of the worst hold path through it to its
# endpoint, and the endpoints counted for a class are those whose worst
# path passes a hold buffer. A buffer on the paths of several classes
# is put in the first of the list below, so that one ahead of a macro
# input and a register counts for the macro.
set classes {macro scan_in scan_enable port_input port_output register}
set titles  {
    macro        "macro data input"
    scan_in      "scan shift, SI pin"
    scan_enable  "scan shift, SE pin"
    port_input   "port input"
    port_output  "port output"
    register     "register to register"
}

# A buffer on no endpoint's worst path is looked up alone.
set buffer_class [dict create]
set ends         [dict create]
if {[llength $hold_pins]} {
    take [find_timing_paths -path_delay min -through $hold_pins \
        -group_path_count 1000000 -endpoint_path_count 1]
}
foreach pin $hold_pins {
    if {![dict exists $buffer_class [get_property [get_cells -of_objects $pin] name]]} {
        take [find_timing_paths -path_delay min -through $pin]
    }
}

set mixed  0
set counts [dict create]
set units  [dict create]
dict for {name found} $buffer_class {
    set kinds [lsort -unique [lmap item $found { lindex $item 0 }]]
    if {[llength $kinds] > 1} {
        incr mixed
    }
    foreach class $classes {
        set index [lsearch -index 0 $found $class]
        if {$index >= 0} {
            dict incr counts $class
            dict incr units [list [unit_of [lindex $found $index 1]] $class]
            break
        }
    }
}
set unclassified [expr {[llength $hold_pins] - [dict size $buffer_class]}]
if {$unclassified > 0} {
    lappend problems "$unclassified hold buffers are on no timed hold path"
}

# ------------------------------------------------------------------
# Clock arrival at the macros
# ------------------------------------------------------------------

# Late arrivals with the derate, as the tree stage schedules the
# macros. The planned lead is read from the table of the Invar-EMB
# Specification, section 9.4.
set plan_lead ""
set channel [open doc/specification.rst]
set specification [split [read $channel] \n]
close $channel
set row [lsearch -glob $specification "*Macro clock pins scheduled ahead of the register tree*"]
if {$row >= 0} {
    regexp {^\s*-\s*([0-9.]+) ps\s*$} [lindex $specification [expr {$row + 1}]] -> plan_lead
}
if {$plan_lead eq ""} {
    lappend problems "the specification gives no lead of the macro clock pins"
}

set macro_pins [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set cell [get_cells [string map {\\ {}} [$inst getName]]]
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
        foreach clock [get_property $pin clocks] {
            dict lappend macro_pins [get_name $clock] $pin
        }
    }
}

set clock_lines {}
set macro_lines {}
set leads       {}
foreach clock {clk_core clk_fabric} {
    set register_pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ni $macro_names} {
            lappend register_pins $pin
        }
    }
    set times   [lmap pin $register_pins { get_property $pin arrival_max_rise }]
    set average [mean $times]
    set low     [tcl::mathfunc::min {*}$times]
    set high    [tcl::mathfunc::max {*}$times]
    lappend clock_lines [format "%-10s %9d %10.1f %10.1f %10.1f %10.1f" \
        $clock [llength $times] $low $average $high [expr {$high - $low}]]

    if {![dict exists $macro_pins $clock]} {
        continue
    }
    foreach pin [dict get $macro_pins $clock] {
        set time [get_property $pin arrival_max_rise]
        set lead [expr {$average - $time}]
        lappend leads $lead
        lappend macro_lines [format "%-64s %10.1f %10.1f" [get_full_name $pin] $time $lead]
    }
}

if {[llength $leads] == 0} {
    lappend problems "no macro clock pin found"
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set lines {}
lappend lines "corner      $corner"
lappend lines "database    $database"
lappend lines "parasitics  $parasitics"
lappend lines [format "worst hold  %.1f ps, flow constraints" [worst_slack -min]]
lappend lines ""

lappend lines "Hold buffers: $buffers, cells [join [lmap {name count} $masters { string cat "$name $count" }] {, }]"
lappend lines "Buffers on the hold paths of two classes or more: $mixed"
lappend lines ""
lappend lines [format "%-24s %8s %10s %18s" class buffers endpoints "worst hold (ps)"]
foreach class $classes {
    set count  [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
    set served [expr {[dict exists $ends $class] ? [dict values [dict get $ends $class]] : {}}]
    set worst  [expr {[llength $served] ? [format %.1f [tcl::mathfunc::min {*}$served]] : "-"}]
    lappend lines [format "%-24s %8d %10d %18s" [dict get $titles $class] $count [llength $served] $worst]
}
lappend lines ""

lappend lines "Hold buffers by unit, named by the endpoint's instance prefix"
set header [format "%-28s" unit]
foreach class $classes {
    append header [format " %11s" $class]
}
lappend lines "$header       total"
foreach unit [lsort -unique [lmap key [dict keys $units] { lindex $key 0 }]] {
    set line  [format "%-28s" $unit]
    set total 0
    foreach class $classes {
        set count [expr {[dict exists $units [list $unit $class]] ? [dict get $units [list $unit $class]] : 0}]
        append line [format " %11d" $count]
        incr total $count
    }
    lappend lines [format "%s %11d" $line $total]
}
lappend lines ""

lappend lines "Register clock arrival, late (ps)"
lappend lines [format "%-10s %9s %10s %10s %10s %10s" clock registers min mean max spread]
lappend lines {*}$clock_lines
lappend lines ""
lappend lines "Macro clock arrival, late, and lead over the register mean (ps)"
lappend lines [format "%-64s %10s %10s" "clock pin" arrival lead]
lappend lines {*}$macro_lines
lappend lines ""

# The lead is called as planned when every macro clock pin is within a
# third of the planned lead of it.
if {[llength $leads] && $plan_lead ne ""} {
    set tolerance [expr {$plan_lead / 3.0}]
    set near 0
    foreach lead $leads {
        if {abs($lead - $plan_lead) <= $tolerance} {
            incr near
        }
    }
    lappend lines [format "Macro lead: mean %.1f ps, least %.1f ps, most %.1f ps against the plan's %s ps" \
        [mean $leads] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $plan_lead]
    lappend lines [format "%d of %d macro clock pins are within %.0f ps of the plan's lead" \
        $near [llength $leads] $tolerance]
    set verdict [expr {$near == [llength $leads] ? "arrive" : "do not arrive"}]
    lappend lines "At $corner the macros $verdict about $plan_lead ps ahead of the registers as planned"
    lappend lines ""
}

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
puts [join $lines \n]

if {[llength $problems]} {
    exit 1
}
