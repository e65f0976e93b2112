# =============================================================================
# eco.tcl : last timing and slew repairs on the routed database
# =============================================================================

set flow_corners {ss ff}
set ::clock_tree_built 1
source flow/scripts/setup.tcl
load_design 5_2_routed
source flow/scripts/clock_cells.tcl
source flow/scripts/clock_procs.tcl
unset_case_analysis [get_ports test_se]
set_false_path -from [get_ports test_se]
set block [ord::get_db_block]

# Parasitics of the routed wires, read once for each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco_before.spef
foreach corner $flow_corners {
    read_spef -corner $corner $build/5_3_eco_before.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# Pins and cell positions of every net, to find the nets that the repairs
# touch
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set entries {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend entries [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $entries]
    }
    return $pins
}
set before [net_pins]

# Clock drivers
# Repair leaves clock nets alone, so the driver of a clock net with a load
# pin over the libraries' 320 ps limit is sized up by hand, to the trunk
# buffer. In run r14 the last delay buffer ahead of the packet clock's far
# group (BUFx2) drove two roots 380 ps slow.
set clock_buffer BUFx12f_ASAP7_75t_SL
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    set worst 0.0
    foreach iterm [loads $net] {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= 320.0} continue
    puts [format "eco: %s (%s) sized to %s for %.1f ps on %s" [$driver getName] \
        [[$driver getMaster] getName] $clock_buffer $worst [$net getName]]
    replace_cell [get_cells [$driver getName]] $clock_buffer
}

# Timing repair on the routes
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -max_passes 4 -skip_last_gasp
# Extracted wires leave only the step to the sign-off extraction, so the
# hold margin is a third of the one used on estimates.
repair_timing -hold -hold_margin 4
detailed_placement
global_connect

# Every net whose pins or cells changed loses its wires and is routed again
set after [net_pins]
set changed 0
dict for {name entries} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $entries} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr changed
}
puts "eco: $changed nets to route again"
global_route -end_incremental

set_thread_count $::env(NUM_CORES)
detailed_route \
    -output_drc $build/reports/eco_drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -verbose 1
check_antennas -report_file $build/reports/eco_antenna.rpt

write_db $build/5_3_eco.odb
