# ------------------------------------------------------------------
# slack_table.tcl   worst slack by class, release 1.0 against 1.1
# ------------------------------------------------------------------

# Run with tclsh. Reads the reports of scripts/path_report.tcl for the
# release database (SLACK_BEFORE) and the ECO database (SLACK_AFTER)
# and writes SLACK_TABLE. A report that is missing or has a line that
# cannot be read fails the table.
set before_dir $::env(SLACK_BEFORE)
set after_dir  $::env(SLACK_AFTER)
set table_file $::env(SLACK_TABLE)

set runs {
    func  slow max "setup at SS"
    func  fast min "hold at FF"
    shift slow max "setup at SS"
    shift fast min "hold at FF"
}

set problems {}

# Classes of one report as a dict: class -> {slack endpoints start end}
proc read_report {file} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel

    set header [lindex $lines 0]
    if {![regexp {^(setup|hold) paths, mode (\S+), corner (\S+), (\d+) endpoints, parasitics (\S+)$} \
              $header -> kind mode corner endpoints spef]} {
        error "$file: first line '$header' is no path report header"
    }
    if {![regexp {^class\s+slack ps\s+endpoints\s+startpoint -> endpoint$} [lindex $lines 2]]} {
        error "$file: line 3 is not the table heading"
    }
    set classes [dict create]
    foreach line [lrange $lines 3 end] {
        if {$line eq ""} {
            break
        }
        if {![regexp {^(.*\S)\s+(-?[0-9]+\.[0-9])\s+([0-9]+)  (\S+) -> (\S+)$} $line -> class slack count start end]} {
            error "$file: cannot read '$line'"
        }
        dict set classes $class [list $slack $count $start $end]
    }
    if {![dict size $classes]} {
        error "$file: no class in the table"
    }
    return [list $spef $endpoints $classes]
}

# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------

set lines {}
lappend lines "Worst slack by path class, release 1.0 (before) and release 1.1 (after)"
lappend lines "before  $before_dir"
lappend lines "after   $after_dir"
lappend lines "Slack in ps from scripts/path_report.tcl, extracted parasitics, the modes' sign-off SDC."
lappend lines "A class that one database lacks is shown as -."

foreach {mode corner delay title} $runs {
    set name paths_${mode}_${corner}_${delay}.txt
    set read_ok 1
    foreach side {before after} dir [list $before_dir $after_dir] {
        if {[catch { read_report $dir/$name } result]} {
            lappend problems $result
            set read_ok 0
        } else {
            lassign $result spef($side) endpoints($side) classes($side)
        }
    }
    lappend lines ""
    lappend lines "$mode mode, $title"
    if {!$read_ok} {
        lappend lines "  not tabled: a report is missing or unreadable"
        continue
    }
    lappend lines "  parasitics before $spef(before)"
    lappend lines "  parasitics after  $spef(after)"
    lappend lines [format "  timed endpoints %d before, %d after" $endpoints(before) $endpoints(after)]
    lappend lines [format "  %-36s %11s %11s %11s %11s %11s" class "before ps" "after ps" "change ps" \
                       "ends before" "ends after"]

    # Worst class after the ECO first; classes the ECO removed at the end
    set order {}
    foreach class [lsort -unique [concat [dict keys $classes(before)] [dict keys $classes(after)]]] {
        set key [expr {[dict exists $classes(after) $class] ? [lindex [dict get $classes(after) $class] 0] : 1e9}]
        lappend order [list $key $class]
    }
    foreach item [lsort -real -index 0 $order] {
        set class [lindex $item 1]
        foreach side {before after} {
            if {[dict exists $classes($side) $class]} {
                lassign [dict get $classes($side) $class] slack($side) count($side)
            } else {
                set slack($side) -
                set count($side) -
            }
        }
        set change -
        if {$slack(before) ne "-" && $slack(after) ne "-"} {
            set change [format %+.1f [expr {$slack(after) - $slack(before)}]]
        }
        lappend lines [format "  %-36s %11s %11s %11s %11s %11s" $class $slack(before) $slack(after) \
                           $change $count(before) $count(after)]
    }
}

lappend lines ""
foreach problem $problems {
    lappend lines "FAIL $problem"
}
lappend lines [expr {[llength $problems] ? "slack table FAIL" : "slack table PASS"}]

file mkdir [file dirname $table_file]
set channel [open $table_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {[llength $problems] ? 1 : 0}]
