# =============================================================================
# vt_swap.tcl : threshold-voltage swaps on the final routes, one mode a run
# =============================================================================

# The last routing's extraction differs from the one on which the ECO
# repaired, by a few ps of slack and of slew. The kit's three flavours of a
# cell share one footprint and identical pins (their LEFs differ only in
# the implant layers), so a cell can change its flavour on the routed
# database and no wire changes. The run in o1 gives the cells of the paths
# that miss setup, registers too, and the drivers of pins over the slew
# target the faster flavour; the run in shift that follows gives the cells
# of the paths that miss hold, and their launch registers, the slower one.
# Both read the last routing's extraction (STAGE_SPEF), since no wire
# changes after it. A driver that is already SLVT, or a miss that no swap
# mends, is left to the sign-off's reading. The stages 5_19 and 5_20 run it
# on the last routes; 5_13 and 5_14 are run r19's trial on earlier ones.
set flow_corners {ss ff}
source flow/scripts/setup.tcl
source flow/scripts/modes.tcl
source flow/scripts/eco_procs.tcl

lassign $::env(REPAIR_STAGES) mode stage_input stage_output
load_mode $stage_input $mode
lift_test_mode $mode
if {$mode ne "shift"} {
    set_false_path -setup -to [get_pins */SI]
}
# The extraction of the last routing, which the stage rule names
if {![info exists ::env(STAGE_SPEF)] || $::env(STAGE_SPEF) eq ""} {
    error "vt swap: no STAGE_SPEF given"
}
read_stage_spef $::env(STAGE_SPEF)

# Margins in ps: setup and hold below these count as misses here, and slew
# is brought under 300 ps against the Liberty limit of 320 ps, since the
# sign-off's extraction and timing differ from the flow's by a few ps.
set setup_margin 10
set hold_margin  5
set slew_target  300
# A cell made faster must keep this much hold slack at its outputs, and a
# cell made slower this much setup slack
set guard        10

# RVT stays with the clock mux's cells, as the flow's dont-use list says
set vt_order {L SL}

# The master of the other flavour, or "" where the cell has none
proc vt_twin {inst step} {
    global vt_order
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> base vt]} {
        return ""
    }
    set index [expr {[lsearch $vt_order $vt] + $step}]
    if {$index < 0 || $index >= [llength $vt_order]} {
        return ""
    }
    set twin $base[lindex $vt_order $index]
    if {[[ord::get_db] findMaster $twin] eq "NULL"} {
        return ""
    }
    return $twin
}

# Worst slack of an instance's output pins, "max" or "min"
proc output_slack {inst min_max} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set pin [get_pins [$iterm getName]]
            set worst [expr {min($worst, [get_property $pin slack_$min_max])}]
        }
    }
    return $worst
}

# Instances of a path's data part. The registers at its ends are left out
# where registers is 0, and only the launch register is kept where it is
# "launch".
proc path_cells {path_end registers} {
    set cells {}
    # The points begin with the launch clock's network: collect from the
    # startpoint on
    set start [get_full_name [get_property $path_end startpoint]]
    set collect 0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {!$collect && [get_full_name $pin] ne $start} continue
        set collect 1
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] == 0} continue
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isSequential]} {
            if {$registers eq "launch"} {
                if {[llength $cells] > 0} continue
            } elseif {!$registers} {
                continue
            }
        }
        if {[lsearch -exact $cells $inst] < 0} {
            lappend cells $inst
        }
    }
    if {!$collect} {
        error "vt swap: startpoint $start not among the path's points"
    }
    return $cells
}

# Swap a cell to the twin if it is free to change; returns 1 on a swap
proc swap {inst twin} {
    if {$twin eq "" || [$inst isDoNotTouch] || [$inst isFixed]} {
        return 0
    }
    puts "vt swap: [$inst getName] [[$inst getMaster] getName] -> $twin"
    replace_cell [get_cells [$inst getName]] $twin
    return 1
}

proc summary {label} {
    puts "vt swap: $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_checks -path_delay max -format end -group_path_count 5
    report_checks -path_delay min -format end -group_path_count 5
    puts "vt swap: slew violations [sta::max_slew_violation_count]"
}

summary "before, mode $mode"
set swapped 0

if {$mode eq "shift"} {
    # Hold: the cells of each path under the margin at FF take the next
    # slower flavour, one step a round: the cells between the registers and
    # the launch register, which the o1 run may have made faster for setup
    # while its scan output, timed in shift alone against the scan clock's
    # arrivals, had the hold slack
    for {set round 1} {$round <= 3} {incr round} {
        set paths [find_timing_paths -path_delay min -corner ff \
                       -group_path_count 500 -endpoint_path_count 1 \
                       -slack_max $hold_margin]
        # The paths' cells are collected first, since a slack query can
        # update the timing and free the paths; then they are judged on one
        # timing of the round and swapped
        set cells {}
        foreach path_end $paths {
            foreach inst [path_cells $path_end launch] {
                if {[lsearch -exact $cells $inst] < 0} {
                    lappend cells $inst
                }
            }
        }
        set chosen {}
        foreach inst $cells {
            if {[output_slack $inst max] > $guard} {
                lappend chosen $inst
            }
        }
        set count 0
        foreach inst $chosen {
            incr count [swap $inst [vt_twin $inst -1]]
        }
        puts "vt swap: hold round $round, [llength $paths] paths, $count cells slower"
        incr swapped $count
        if {$count == 0} break
    }
} else {
    # Setup: the cells of each path under the margin at SS take the faster
    # flavour, the registers too, while their outputs keep hold slack
    for {set round 1} {$round <= 4} {incr round} {
        set paths [find_timing_paths -path_delay max -corner ss \
                       -group_path_count 500 -endpoint_path_count 1 \
                       -slack_max $setup_margin]
        set cells {}
        foreach path_end $paths {
            foreach inst [path_cells $path_end 1] {
                if {[lsearch -exact $cells $inst] < 0} {
                    lappend cells $inst
                }
            }
        }
        set chosen {}
        foreach inst $cells {
            if {[output_slack $inst min] > $guard} {
                lappend chosen $inst
            }
        }
        set count 0
        foreach inst $chosen {
            incr count [swap $inst [vt_twin $inst 1]]
        }
        puts "vt swap: setup round $round, [llength $paths] paths, $count cells faster"
        incr swapped $count
        if {$count == 0} break
    }

    # Slew: the driver of each pin over the target takes the faster flavour
    set_max_transition $slew_target [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set chosen {}
    set left {}
    foreach line [split $text \n] {
        if {![string match *VIOLATED* $line]} continue
        regexp {^\s*(\S+)} $line -> name
        set pin [get_pins $name]
        set net [get_nets -of_objects $pin]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            error "vt swap: no single driver for $name"
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if {[lsearch -exact $chosen $inst] >= 0 || [lsearch -exact $left [$inst getName]] >= 0} continue
        if {[vt_twin $inst 1] ne "" && [output_slack $inst min] > $guard} {
            lappend chosen $inst
        } else {
            lappend left [$inst getName]
        }
    }
    set count 0
    foreach inst $chosen {
        incr count [swap $inst [vt_twin $inst 1]]
    }
    puts "vt swap: slew, $count drivers faster; left (SLVT already, or short of hold): [join $left {, }]"
    incr swapped $count
}

summary "after, mode $mode, $swapped cells swapped"
report_check_types -max_slew -max_capacitance -violators
write_db $build/$stage_output.odb
