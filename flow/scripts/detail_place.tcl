# =============================================================================
# detail_place.tcl : electrical repair and legal placement
# =============================================================================

source flow/scripts/setup.tcl
load_design 3_3_stitched
source flow/scripts/clock_cells.tcl

# Slew, capacitance and fanout
# test_se and test_mode are held at 0 in the functional modes, and a net
# under case analysis is not repaired, so their case analysis is lifted here.
# That buffers the enable's tree and the chain inputs behind the test_mode
# gates, whose first flop can lie 400 um from the pin.
unset_case_analysis [get_ports {test_se test_mode}]
estimate_parasitics -placement
repair_design
report_design_area

# Legal placement and supplies of the new buffers
legalize

estimate_parasitics -placement
report_design_area
write_db $build/3_4_repaired.odb
