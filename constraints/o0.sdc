# =============================================================================
# o0.sdc : timing constraints of mode O0, core on clk_b
# =============================================================================

set core_source      clk_b
set odu_clk_period   3125
set egr_input_delay  1400
set egr_output_delay 1250

source constraints/functional.sdc
