# ------------------------------------------------------------------
# scan_swap.tcl   DFFHQN flops to SDFH scan flops by odb
# ------------------------------------------------------------------

source flow/common.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_libraries {slow}
read_verilog $result_dir/1_synth.v
link_design $design_name

set block  [ord::get_db_block]
set db     [ord::get_db]

# ------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------

# Each flop is rebuilt here rather than by scan_replace, so that the
# synchronizer stages stay plain and the flavour is kept: the old
# instance is removed and an SDFH of the same drive and flavour takes
# its name and nets. SDFH, like DFFHQN, drives
# the inverse of D on QN while SE is low, so the logic is unchanged.
# SE goes to scan_en. SI is tied to the flop's own QN until the chains
# are stitched in placement order.
set scan_enable  [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap: no net scan_en in the netlist"
}

set swapped   0
set kept      {}
set leftover  {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R)$} $master -> drive flavour]} {
        continue
    }
    set name [$inst getName]

    # Synchronizer stages stay plain flops and off the chains
    if {[string match *sync* [join [lrange [split $name .] 0 end-1] .]]} {
        lappend kept $name
        continue
    }

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    if {$scan_master eq "NULL"} {
        lappend leftover $name
        continue
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {D CLK QN} {
        [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr swapped
}

# ------------------------------------------------------------------
# Check
# ------------------------------------------------------------------

set counts {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFFHQN|SDFH|DFF|SDF|ICG|DHL|DLL)} $master -> kind]} {
        dict incr counts $master
    }
}

set report [open $report_dir/2_scan.txt w]
puts $report "flops swapped to scan flops   $swapped"
puts $report "synchronizer flops kept       [llength $kept]"
puts $report "flops without a scan twin     [llength $leftover]"
puts $report ""
dict for {master count} [lsort -stride 2 $counts] {
    puts $report [format "%-26s %7d" $master $count]
}
puts $report ""
foreach name [lsort $kept] {
    puts $report "kept  $name"
}
foreach name [lsort $leftover] {
    puts $report "no scan twin  $name"
}
close $report

if {[llength $leftover]} {
    error "scan_swap: [llength $leftover] flops have no scan twin, see $report_dir/2_scan.txt"
}
if {$swapped == 0} {
    error "scan_swap: no flop was swapped"
}

# ------------------------------------------------------------------
# Timing before placement
# ------------------------------------------------------------------

# Functional mode with ideal clocks and no wires, a floor on what
# placement must meet. The flow's own constraints leave scan_en free,
# whose net is not buffered before placement.
read_sdc constraints/func.sdc
read_sdc constraints/invar_emb.sdc
read_sdc constraints/interfaces.sdc
report_checks -path_delay max -group_path_count 3 -format full > $report_dir/2_scan_timing.txt
report_worst_slack -max >> $report_dir/2_scan_timing.txt
report_tns >> $report_dir/2_scan_timing.txt

# ------------------------------------------------------------------
# Checkpoint
# ------------------------------------------------------------------

write_db $result_dir/2_scan.odb
write_verilog $result_dir/2_scan.v
puts "scan_swap: $swapped flops swapped, [llength $kept] synchronizer flops kept"
