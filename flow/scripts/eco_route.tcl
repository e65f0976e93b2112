# =============================================================================
# eco_route.tcl : detailed routing of the nets that an ECO left unwired
# =============================================================================

set flow_corners {ss ff}
set ::clock_tree_built 1
source flow/scripts/setup.tcl
lassign $::env(ROUTE_STAGES) stage_input stage_output iterations
load_design $stage_input

# Signal and clock nets with two or more pins and no wire
set unwired 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unwired
    }
}
puts "eco route: $unwired nets without wires"

# Nets of the pins that an earlier attempt found without an access point
# lose their wires as well
set blocked [open $::env(BLOCKED_PINS)]
foreach pin [split [string trim [read $blocked]] \n] {
    set inst [[ord::get_db_block] findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
        error "eco route: no instance for $pin"
    }
    set net [[$inst findITerm [file tail $pin]] getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unwired
        puts "eco route: wires of [$net getName] removed for $pin"
    }
}
close $blocked

# The router keeps the wires in place and draws the nets without them, at
# the pinned thread count. With nothing to draw the input passes unchanged.
if {$unwired > 0} {
    set_thread_count $::env(ROUTE_THREADS)
    detailed_route \
        -output_drc $build/reports/${stage_output}_drc.rpt \
        -droute_end_iter $iterations \
        -drc_report_iter_step 1 \
        -verbose 1
}
check_antennas -report_file $build/reports/${stage_output}_antenna.rpt
write_db $build/$stage_output.odb
