# =============================================================================
# detail_place.tcl : electrical repair and legal placement
# =============================================================================

source flow/scripts/setup.tcl
load_design 3_3_stitched

estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
write_db $build/3_4_placed.odb
