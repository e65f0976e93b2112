# =============================================================================
# eco_last.tcl : repairs on the last routes, whose wires stay in place
# =============================================================================

# Run r18's last routing drew every net again from its guide and moved the
# slack of the ECO's repairs by up to 19 ps, so that setup in o1, hold in
# shift and slew at SS missed again by a few ps. This last ECO repairs on
# that routing's extraction, and the routing after it draws only the nets
# that the ECO changed, among the wires in place, so that the other nets
# keep the parasitics on which it repaired. Clock nets are not edited. One
# mode a run, o1, o0 and then shift; each run reads the extraction of the
# last one's database, where the nets that it changed have no wires and
# count as pin loads alone, which the margins below cover.
set flow_corners {ss ff}
source flow/scripts/setup.tcl
source flow/scripts/modes.tcl
source flow/scripts/eco_procs.tcl
source flow/scripts/eco_session.tcl

lassign $::env(REPAIR_STAGES) mode stage_input stage_output
open_eco_session $mode $stage_input

# Slew to 7% under the Liberty limit of 320 ps (298 ps) and capacitance to
# 5% under its limit: at SS 507 pins read over 300 ps on run r18's routes
# and 50 over 320. repair_design left 21 of them over 320 ps in a first
# try, unchanged, so their drivers then take a stronger cell, and the
# target stays set for the repairs that follow. Setup to 10 ps at SS in o1 and o0 (55 endpoints under
# 10 ps on run r18), since the changed nets are timed without wires here.
# Hold to 5 ps at FF in o1 and o0, and to 10 ps in shift, where run r18's
# synchronizer paths missed by 7 to 8 ps (60 endpoints under 10 ps).
set slew_margin  7
set slew_target  298
set cap_margin   5
set setup_margin 10
set hold_margin  [expr {$mode eq "shift" ? 10 : 5}]

# Nets within 15 ps of setup in o1 or o0 are passed on, and the hold run
# in shift leaves them untouched, since it cannot see setup in those modes.
set critical_in  $build/$stage_input.critical
set critical_out $build/$stage_output.critical
set critical {}
if {[file exists $critical_in]} {
    set file [open $critical_in]
    set critical [read $file]
    close $file
} elseif {$mode eq "shift"} {
    error "eco last: $critical_in is missing; the shift run follows o1 and o0"
}

eco_summary "before, mode $mode"

set placed [placed_masters]
set before [net_signatures]
global_route -start_incremental

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
size_slew_drivers $slew_target 3
if {$mode ne "shift"} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
        -max_passes 6 -skip_last_gasp
} else {
    unset_dont_touch [get_cells {u_core_clk_mux/meta_* u_core_clk_mux/enable_*}]
    set held [get_nets -quiet $critical]
    puts "eco last: [llength $held] nets near setup in o1 or o0 held for the hold repair"
    if {[llength $held] > 0} {
        set_dont_touch $held
    }
}
repair_timing -hold -hold_margin $hold_margin
report_design_area

legalize_changed $placed
global_route -end_incremental
puts "eco: wires of [clear_changed_wires $before] changed nets removed"

# Nets near setup at SS after this run, added to those of the runs before
if {$mode ne "shift"} {
    set critical [lsort -unique [concat $critical [critical_nets max ss 15]]]
}
set file [open $critical_out w]
puts $file [join $critical \n]
close $file
puts "eco last: [llength $critical] nets near setup written to $critical_out"

# The reports after the run read against the Liberty limit again
set_max_transition 320 [current_design]
eco_summary "after, mode $mode"
if {$mode eq "shift" && [llength $held] > 0} {
    unset_dont_touch $held
}
write_db $build/$stage_output.odb
