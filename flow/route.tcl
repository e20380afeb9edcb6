# ------------------------------------------------------------------
# route.tcl   detailed route of the global-route database
# ------------------------------------------------------------------

source flow/common.tcl

read_libraries {slow fast}
read_db $result_dir/7_global_route.odb
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_thread_count $threads

# The guides of the global route are kept in the database.
if {![grt::have_routes]} {
    error "route: $result_dir/7_global_route.odb holds no global route"
}

# The markers of every pass are written, so that the first pass's
# violations can be placed by layer and region.
detailed_route \
    -output_drc           $report_dir/7_route_drc.rpt \
    -drc_report_iter_step 1 \
    -verbose              1

check_antennas -report_file $report_dir/7_antennas.txt

write_db $result_dir/7_route.odb
