# ------------------------------------------------------------------
# route_prepare.tcl   inputs of the held-net detailed route
# ------------------------------------------------------------------

# Writes, into $eco_dir/route, what the router's scratch sessions read:
# the global-route database as DEF (every untouched net with the
# release's wires), the guides of every net, the nets that have no
# wires (the changed ones), and the library views as JSON.

source flow/eco_status/procs.tcl

read_db $eco_dir/7_global_route.odb
set block [ord::get_db_block]

set work_dir $eco_dir/route
file delete -force $work_dir
file mkdir $work_dir

if {![grt::have_routes]} {
    error "route_prepare: $eco_dir/7_global_route.odb holds no global route"
}

set changed {}
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend changed [$net getName]
    } else {
        incr held
    }
}
if {![llength $changed]} {
    error "route_prepare: no net lacks wires, so the global route has nothing to route"
}

# Cells that release 1.0 does not hold, or holds on another master.
# Their pins and blockages are new, so a held wire over or beside them
# would be a fixed shape against a fixed shape, which the router does
# not report: route_round.py releases such nets before routing.
set start_database [odb::dbDatabase_create]
odb::read_db $start_database $start_db
set start_block [[$start_database getChip] getBlock]
set new_cells 0
set file [open $work_dir/new_cells.txt w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match TAPCELL* $master]} {
        continue
    }
    set start_inst [$start_block findInst [$inst getName]]
    if {$start_inst ne "NULL" && [[$start_inst getMaster] getName] eq $master} {
        continue
    }
    set box [$inst getBBox]
    puts $file "[$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    incr new_cells
}
close $file
odb::dbDatabase_destroy $start_database

set file [open $work_dir/changed.txt w]
puts $file [join $changed \n]
close $file

write_guides $work_dir/guides.txt
write_def    $work_dir/held.def

# The router's checker on the whole die before the route: the
# violations that release 1.0's wires already give (the checker is
# stricter than the router's own passes), against which route_splice.py
# judges the spliced wires.
set_thread_count $threads
set_routing_layers -signal M2-M7 -clock M4-M7
set check_start [clock seconds]
drt::check_drc -output_file $work_dir/check_baseline.rpt
puts "route_prepare: baseline check [expr {[clock seconds] - $check_start}] s"

# The library views of common.tcl, for the Python sessions
proc json_list {items} {
    return "\[[join [lmap item $items { string cat \" [file normalize $item] \" }] ", "]\]"
}
set file [open $work_dir/views.json w]
puts $file "\{"
puts $file "  \"tech_lef\": \"[file normalize $tech_lef]\","
puts $file "  \"lefs\": [json_list [concat $cell_lefs $macro_lefs]],"
puts $file "  \"threads\": $threads"
puts $file "\}"
close $file

puts "route_prepare: [llength $changed] nets without wires, $held nets with wires, $new_cells new or resized cells"
