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

set file [open $work_dir/changed.txt w]
puts $file [join $changed \n]
close $file

write_guides $work_dir/guides.txt
write_def    $work_dir/held.def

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

puts "route_prepare: [llength $changed] nets without wires, $held nets with wires"
