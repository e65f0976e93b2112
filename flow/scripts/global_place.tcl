# =============================================================================
# global_place.tcl : wirelength-driven global placement
# =============================================================================

source flow/scripts/setup.tcl
load_design 3_1_scan

# Target density ten points above the rows' fill, and never below 0.55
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
# A floor of 0.68: at 0.55 and 0.60 the placer diverged (GPL-0323) on the
# 192-client netlist and fell back to a snapshot at 0.24 overflow.
set density [expr {max(0.68, $cell_area / $row_area + 0.10)}]
puts [format "global_place: rows %.0f um2, cells %.0f um2, target density %.2f" $row_area $cell_area $density]

# Timing and routability modes are left off. On 80,000 cells their repair
# passes inside the placer took over 15 minutes, and timing is repaired after
# the chains are stitched.
global_placement -density $density

estimate_parasitics -placement
report_design_area
write_db $build/3_2_global.odb
