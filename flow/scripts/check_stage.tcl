# =============================================================================
# check_stage.tcl : flow checks on one stage's database
# =============================================================================

source flow/scripts/setup.tcl
source flow/scripts/checks.tcl
load_design $::env(CHECK_STAGE)
check_stage $::env(CHECK_STAGE)
