# =============================================================================
# eco_final.tcl : timing repairs after the clock edits, one mode a run
# =============================================================================

# Each mode's run reads the parasitics extracted after the previous run.
# Nets that a run changes lose their wires, so the next run reads them as
# pin loads alone until they are routed. Clock nets are not edited here.
set flow_corners {ss ff}
source flow/scripts/setup.tcl
source flow/scripts/modes.tcl
source flow/scripts/eco_procs.tcl

lassign $::env(REPAIR_STAGES) mode stage_input stage_output
load_mode $stage_input $mode
lift_test_mode $mode

# In o1 and o0 the chains' shift paths are timed for hold alone, as in the
# earlier ECO stages
if {$mode ne "shift"} {
    set_false_path -setup -to [get_pins */SI]
}
read_stage_spef $stage_input
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

set placed [placed_masters]
set before [net_signatures]
global_route -start_incremental

# Slew first, then setup, then hold with a small margin, since the unchanged
# nets carry their extracted wires
repair_design
if {$mode ne "shift"} {
    repair_timing -setup -repair_tns 100 -max_passes 4 -skip_last_gasp
}
if {$mode eq "shift"} {
    unset_dont_touch [get_cells {u_core_clk_mux/meta_* u_core_clk_mux/enable_*}]
}
repair_timing -hold -hold_margin 5
report_design_area

legalize_changed $placed
global_route -end_incremental
puts "eco: wires of [clear_changed_wires $before] changed nets removed"

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
write_db $build/$stage_output.odb
