# =============================================================================
# check_floorplan_bad_settings.tcl : routing settings that reach M9
# =============================================================================

set signal_layers M2-M9
set clock_layers  M4-M7
