# =============================================================================
# global_place.tcl : wirelength-driven global placement
# =============================================================================

source flow/scripts/setup.tcl
load_design 3_1_scan

# Target density from the rows' fill
set block     [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
# The target is 0.14 above the rows' fill (0.50 at 0.36), so the logic spreads
# over the whole core. A fixed floor of 0.68 packed it into the middle third
# in run r13, and the detailed router then failed in the east channel.
set density [expr {$cell_area / $row_area + 0.14}]
puts [format "global_place: rows %.0f um2, cells %.0f um2, target density %.2f" $row_area $cell_area $density]

# Timing and routability modes are left off. On 80,000 cells their repair
# passes inside the placer took over 15 minutes, and timing is repaired after
# the chains are stitched.
global_placement -density $density

estimate_parasitics -placement
report_design_area
write_db $build/3_2_global.odb
