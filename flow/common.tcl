# ------------------------------------------------------------------
# common.tcl   paths and settings read by every flow stage
# ------------------------------------------------------------------

# Paths are relative to the repository root, from which make runs every
# stage, so that a copied checkout writes into its own build folder.

# ------------------------------------------------------------------
# Design and run
# ------------------------------------------------------------------

set design_name  invar_emb
set result_dir   build/invar_emb
set report_dir   build/invar_emb/reports
set threads      [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

file mkdir $result_dir $report_dir

# ------------------------------------------------------------------
# Library set
# ------------------------------------------------------------------

# build/lib is written by scripts/make_libs.py and holds no SLVT or
# SRAM-Vt view, so nothing read below can bring one in.
set lib_dir      build/lib
set tech_lef     $lib_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs    [list $lib_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                       $lib_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set cell_gds     [list $lib_dir/gds/asap7sc7p5t_28_L_220121a.gds \
                       $lib_dir/gds/asap7sc7p5t_28_R_220121a.gds]

set macro_names  {fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeregfile_128x64}
set macro_lefs   [lmap name $macro_names { string cat $lib_dir/lef/$name.lef }]
set macro_libs   [lmap name $macro_names { string cat $lib_dir/liberty/$name.lib }]

# Standard-cell Liberty by corner, LVT and RVT
foreach {corner tag} {slow SS typical TT fast FF} {
    set cell_libs($corner) [lsort [glob $lib_dir/liberty/asap7sc7p5t_*_${tag}_*.lib]]
}

# ------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------

# DFFHQx4 has no scan twin, and the stage scan_swap.tcl needs one for
# every flop. Scan flops and clock gates come only from that stage and
# from the RTL's own clock-gate wrapper. The fractional-drive cells are
# barred to ease pin access, as the kit's own flow does.
set dont_use_cells {
    DFFHQx4_*  DFFLQ*  DFFASRHQN*  DHLx*  DLLx*
    SDF*  ICG*
    *x1p*_ASAP7*  *xp*_ASAP7*
}

set tie_high_cell  {TIEHIx1_ASAP7_75t_R H}
set tie_low_cell   {TIELOx1_ASAP7_75t_R L}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# Functional clocks with scan_en and scan_mode left free, and the port
# budgets of both modes, so that the stages repair the shift paths too.
set flow_sdc     {constraints/flow.sdc constraints/invar_emb.sdc constraints/interfaces.sdc constraints/scan.sdc}

# ------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------

# Liberty of the named corners into an OpenROAD session. The macros
# have only a typical view, which stands in at every corner.
proc read_libraries {{corners {slow fast}}} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [concat $::cell_libs($corner) $::macro_libs] {
            read_liberty -corner $corner $file
        }
    }
}

proc read_flow_sdc {} {
    foreach file $::flow_sdc {
        read_sdc $file
    }
}
