# =============================================================================
# o1.sdc : timing constraints of mode O1, core on clk_a
# =============================================================================

set core_source      clk_a
set odu_clk_period   1562.5
set egr_input_delay  700
set egr_output_delay 625

source constraints/functional.sdc
