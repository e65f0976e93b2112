# =============================================================================
# finish.tcl : filler, final database, netlist and parasitics
# =============================================================================

set flow_corners {ss ff}
set ::clock_tree_built 1
source flow/scripts/setup.tcl
# The last routed stage, as the Makefile names it
load_design $::env(STAGE_INPUT)

# Filler in every row gap, then supplies. Each gap takes the filler of its
# neighbours' threshold voltage, so all three flavours are offered. Decap
# cells are left out, since their M1 placed after routing can break spacing
# to the wires.
filler_placement {
    FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
    FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
}
check_placement -verbose
global_connect

# Views. The DEF and the database are written ahead of extraction, which
# drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
