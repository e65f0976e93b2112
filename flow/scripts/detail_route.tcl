# =============================================================================
# detail_route.tcl : detailed routing on M2 to M7
# =============================================================================

set flow_corners {ss ff}
set ::clock_tree_built 1
source flow/scripts/setup.tcl
load_design 5_1_grouted

# The number of search and repair passes comes from the Makefile, since a
# pass takes 15 to 30 minutes at this size.
set_thread_count $::env(NUM_CORES)
detailed_route \
    -output_drc $build/reports/route_drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -drc_report_iter_step 1 \
    -verbose 1

# Antennas left by the router
check_antennas -report_file $build/reports/antenna.rpt

write_db $build/5_2_routed.odb
