# ------------------------------------------------------------------
# release_script.tcl   release script run on another build folder
# ------------------------------------------------------------------

# flow/common.tcl sets result_dir and report_dir to build/invar_emb,
# and scripts such as flow/extract.tcl, flow/views.tcl and
# scripts/view_timing.tcl read and write there. A write trace holds both
# at ECO_RESULT, so that the unchanged script named by ECO_SCRIPT reads
# the database of that folder and writes its views and reports there,
# never into release 1.0's build.
set eco_result $::env(ECO_RESULT)
set eco_script $::env(ECO_SCRIPT)

proc hold_result_dir {args} {
    set ::result_dir $::eco_result
}
proc hold_report_dir {args} {
    set ::report_dir $::eco_result/reports
}
trace add variable ::result_dir write hold_result_dir
trace add variable ::report_dir write hold_report_dir

source $eco_script
