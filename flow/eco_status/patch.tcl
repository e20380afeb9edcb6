# ------------------------------------------------------------------
# patch.tcl   new logic's cones into the release database
# ------------------------------------------------------------------

source flow/common.tcl

set eco_dir     build/invar_emb_eco
set eco_reports $eco_dir/reports
set work_dir    $eco_dir/patch_work
set start_db    [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "$result_dir/8_final.odb"}]
set old_netlist $result_dir/1_synth.v
set new_netlist $eco_dir/1_synth.v
file delete -force $work_dir
file mkdir $eco_reports $work_dir

read_db $start_db
set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------

# Ports, held nets, and each instance with its signal pins, for
# cones.py. Cells without signal pins (fill, taps) are left out.
proc dump_netlist {path} {
    set channel [open $path w]
    foreach bterm [$::block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            puts $channel "B [$bterm getName] [$bterm getIoType] [$net getName]"
        }
    }
    foreach net [$::block getNets] {
        if {[$net isDoNotTouch]} {
            puts $channel "N [$net getName] 1"
        }
    }
    foreach inst [$::block getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend pins "P [[$iterm getMTerm] getName] [$net getName]"
            }
        }
        if {[llength $pins]} {
            lassign [$inst getLocation] x y
            puts $channel "I [$inst getName] [[$inst getMaster] getName] $x $y"
            puts $channel [join $pins \n]
        }
    }
    close $channel
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc drivers_of {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers $bterm
        }
    }
    return $drivers
}

proc has_loads {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            return 1
        }
    }
    return 0
}

# ------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------

set insts_before [llength [$block getInsts]]
set nets_before  [llength [$block getNets]]
set pins_before  [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ------------------------------------------------------------------
# Changed registers and their cones
# ------------------------------------------------------------------

dump_netlist $work_dir/database.txt
set cones_args [list --liberty {*}$cell_libs(slow) {*}$macro_libs --macro {*}$macro_names \
                    --new $new_netlist --endpoints $work_dir/endpoints.txt --work $work_dir]
exec python3 flow/eco_status/cones.py plan {*}$cones_args --old $old_netlist \
    --database $work_dir/database.txt --plan $work_dir/plan.txt \
    --summary $work_dir/cones.txt >@ stdout 2>@ stderr

# ------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------

# The plan holds one edit a line: new nets, new cells, the pins of the
# new cells, and the pins of existing cells that move to a new net.
set touched   [dict create]
set rewired   {}
set old_nets  {}
set added     [dict create]
set new_insts {}
set new_net_count 0

set channel [open $work_dir/plan.txt]
while {[gets $channel line] >= 0} {
    set fields [split $line " "]
    switch -- [lindex $fields 0] {
        net {
            set name [lindex $fields 1]
            if {[$block findNet $name] ne "NULL"} {
                error "patch: net $name already exists"
            }
            odb::dbNet_create $block $name
            incr new_net_count
        }
        cell {
            lassign [lrange $fields 1 end] name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "patch: no master $master_name"
            }
            if {![regexp {_ASAP7_75t_[LR]$} $master_name]} {
                error "patch: $master_name is neither LVT nor RVT"
            }
            if {[$block findInst $name] ne "NULL"} {
                error "patch: instance $name already exists"
            }
            lappend new_insts [odb::dbInst_create $block $master $name]
            dict incr added $master_name
        }
        connect -
        rewire {
            lassign [lrange $fields 1 end] inst_name pin net_name
            set inst [$block findInst $inst_name]
            set net  [$block findNet $net_name]
            if {$inst eq "NULL" || $net eq "NULL"} {
                error "patch: no instance $inst_name or net $net_name"
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "patch: $inst_name has no pin $pin"
            }
            set previous [$iterm getNet]
            if {[lindex $fields 0] eq "rewire"} {
                if {$previous eq "NULL"} {
                    error "patch: $inst_name/$pin was unconnected"
                }
                $iterm disconnect
                lappend rewired "$inst_name/$pin"
                lappend old_nets $previous
                dict set touched [$previous getName] 1
            } elseif {$previous ne "NULL"} {
                error "patch: new pin $inst_name/$pin is connected twice"
            }
            $iterm connect $net
            dict set touched $net_name 1
        }
        default {
            error "patch: unread plan line '$line'"
        }
    }
}
close $channel

# ------------------------------------------------------------------
# Sweep
# ------------------------------------------------------------------

# Cells that drove only the old cones drive nothing now. They are
# removed from the old nets backwards, and so are the nets left without
# pins. Flops, clock gates, macros and port buffers stay.
proc sweepable {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|DLL|DHL|fake|TAPCELL|FILLER)} $master] || [$inst isDoNotTouch]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal] && [llength [$net getBTerms]]} {
            return 0
        }
        if {[$iterm isOutputSignal] && [has_loads $net]} {
            return 0
        }
    }
    return 1
}

set swept    {}
set swept_by [dict create]
set worklist {}
foreach net $old_nets {
    lappend worklist [$net getName]
}
while {[llength $worklist]} {
    set net [$block findNet [lindex $worklist end]]
    set worklist [lrange $worklist 0 end-1]
    if {$net eq "NULL" || [has_loads $net] || [llength [$net getBTerms]]} {
        continue
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal] || ![sweepable [$driver getInst]]} {
            continue
        }
        set inst [$driver getInst]
        foreach iterm [$inst getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net ne "NULL" && [$pin_net getSigType] ni {POWER GROUND}} {
                dict set touched [$pin_net getName] 1
                if {[$iterm isInputSignal]} {
                    lappend worklist [$pin_net getName]
                }
            }
        }
        lappend swept [list [$inst getName] [[$inst getMaster] getName]]
        dict incr swept_by [[$inst getMaster] getName]
        odb::dbInst_destroy $inst
    }
}

# Nets left without pins go, and every net whose pins changed loses
# its wires, to be routed again.
set destroyed_nets 0
set unrouted 0
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        incr destroyed_nets
    } elseif {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
}

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

global_connect
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "patch: supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
        }
    }
}

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# Every pin of a new cell is on a net with exactly one driver, and
# every new output reaches a load.
set faults {}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend faults "unconnected pin $pin"
        } elseif {[$iterm isInputSignal] && [llength [drivers_of $net]] != 1} {
            lappend faults "input $pin is on [$net getName] with [llength [drivers_of $net]] drivers"
        } elseif {[$iterm isOutputSignal] && ![has_loads $net]} {
            lappend faults "output $pin drives nothing"
        }
    }
}
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [drivers_of $net]] != 1} {
        lappend faults "net $name has [llength [drivers_of $net]] drivers"
    }
}

# Nothing outside the patch changed: every other signal net keeps its
# pins, and every other cell its master and place. The supply nets gain
# and lose the pins of the added and removed cells.
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[dict exists $pins_before $name] && ![dict exists $touched $name]
        && [dict get $pins_before $name] ne [net_pins $net]} {
        lappend faults "net $name changed outside the patch"
    }
}
set swept_names [dict create]
foreach item $swept {
    dict set swept_names [lindex $item 0] 1
}
dict for {name cell} $cells_before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {![dict exists $swept_names $name]} {
            lappend faults "instance $name is gone"
        }
    } elseif {$cell ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        lappend faults "instance $name changed master or place"
    }
}

set added_count [tcl::mathop::+ 0 {*}[dict values $added]]
set insts_after [llength [$block getInsts]]
set nets_after  [llength [$block getNets]]
if {$insts_after != $insts_before + $added_count - [llength $swept]} {
    lappend faults "instance count $insts_after, expected [expr {$insts_before + $added_count - [llength $swept]}]"
}
if {$nets_after != $nets_before + $new_net_count - $destroyed_nets} {
    lappend faults "net count $nets_after, expected [expr {$nets_before + $new_net_count - $destroyed_nets}]"
}

if {[llength $faults]} {
    foreach fault [lrange $faults 0 50] {
        puts "patch: $fault"
    }
    error "patch: [llength $faults] faults in the patched database"
}

# The patched database against the ECO netlist: every endpoint in
# simulation, and the changed and new ones proved by ABC.
dump_netlist $work_dir/patched.txt
exec python3 flow/eco_status/cones.py check {*}$cones_args \
    --database $work_dir/patched.txt --summary $work_dir/check.txt >@ stdout 2>@ stderr

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set report [open $eco_reports/2_patch.txt w]
puts $report "Start database  $start_db"
puts $report "Release netlist $old_netlist"
puts $report "ECO netlist     $new_netlist"
puts $report ""
puts $report [format "%-40s %8d" "cells added" $added_count]
puts $report [format "%-40s %8d" "cells removed" [llength $swept]]
puts $report [format "%-40s %8d" "pins rewired" [llength $rewired]]
puts $report [format "%-40s %8d" "nets added" $new_net_count]
puts $report [format "%-40s %8d" "nets removed" $destroyed_nets]
puts $report [format "%-40s %8d" "nets left without wires" $unrouted]
puts $report [format "%-40s %8d %8d" "instances before, after" $insts_before $insts_after]
puts $report [format "%-40s %8d %8d" "nets before, after" $nets_before $nets_after]
puts $report ""
puts $report "cells added by master"
dict for {master count} [lsort -stride 2 $added] {
    puts $report [format "  %-36s %6d" $master $count]
}
puts $report "cells removed by master"
dict for {master count} [lsort -stride 2 $swept_by] {
    puts $report [format "  %-36s %6d" $master $count]
}
puts $report ""
puts $report "Check of the patched database against the ECO netlist"
set channel [open $work_dir/check.txt]
puts $report [string trimright [read $channel]]
close $channel
puts $report ""
set channel [open $work_dir/cones.txt]
puts $report [string trimright [read $channel]]
close $channel
puts $report ""
puts $report "rewired pins"
foreach pin $rewired {
    puts $report "  $pin"
}
puts $report "removed cells"
foreach item $swept {
    puts $report [format "  %-60s %s" {*}$item]
}
close $report

write_db $eco_dir/2_patch.odb
puts "patch: $added_count cells added, [llength $swept] removed, [llength $rewired] pins rewired"
