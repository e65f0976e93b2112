# =============================================================================
# eco_session.tcl : one mode's timing session on a routed stage
# =============================================================================

# The stage's database in one mode, with the parasitics extracted from it.
# In shift the test_mode case is lifted (lift_test_mode), and in o1 and o0
# the chains' shift paths are timed for hold alone, as in the earlier ECO
# stages. Needs setup.tcl, modes.tcl and eco_procs.tcl.
proc open_eco_session {mode stage} {
    load_mode $stage $mode
    lift_test_mode $mode
    if {$mode ne "shift"} {
        set_false_path -setup -to [get_pins */SI]
    }
    read_stage_spef $stage
}

# Nets of the paths at the given corner whose slack is under the limit
proc critical_nets {min_max corner limit} {
    set paths [find_timing_paths -path_delay $min_max -corner $corner \
                   -group_path_count 5000 -endpoint_path_count 1 \
                   -slack_max $limit]
    set nets {}
    foreach path_end $paths {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net] == 1} {
                lappend nets [get_full_name $net]
            }
        }
    }
    return [lsort -unique $nets]
}

proc eco_summary {label} {
    puts "eco: $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_checks -path_delay max -corner ss -format end -group_path_count 10
    report_checks -path_delay min -corner ff -format end -group_path_count 10
    report_check_types -max_slew -max_capacitance -violators
}

# The next stronger cell of a master's family in the same flavour, or ""
# (BUFx2 to BUFx3, AND4x1 to AND4x2, SDFHx1 to SDFHx2); fractional drives
# (xp) are on the dont-use list
proc stronger_master {name} {
    if {![regexp {^(.+?)x([0-9]+)f?_ASAP7_75t_(L|SL)$} $name -> base drive vt]} {
        return ""
    }
    set best ""
    set best_drive 1000
    foreach cell [get_lib_cells */${base}x*_ASAP7_75t_$vt] {
        set other [get_name $cell]
        if {![regexp "^${base}x(\[0-9\]+)f?_ASAP7_75t_${vt}\$" $other -> other_drive]} continue
        if {$other_drive > $drive && $other_drive < $best_drive} {
            set best $other
            set best_drive $other_drive
        }
    }
    return $best
}

# The drivers of the pins over the slew target take the next stronger cell
# of their family, up to the given number of rounds. repair_design leaves
# nets whose loads it reads within the limit on its own estimates, although
# the extraction puts them over; a stronger driver mends them without a new
# net. Returns the names of the pins still over the target.
proc size_slew_drivers {target rounds} {
    set_max_transition $target [current_design]
    for {set round 1} {$round <= $rounds} {incr round} {
        sta::redirect_string_begin
        report_check_types -max_slew -violators
        set text [sta::redirect_string_end]
        set drivers {}
        set over {}
        foreach line [split $text \n] {
            if {![string match *VIOLATED* $line]} continue
            regexp {^\s*(\S+)} $line -> name
            lappend over $name
            set pin [get_pins $name]
            if {[get_property $pin direction] eq "output"} {
                set driver $pin
            } else {
                set driver [get_pins -of_objects [get_nets -of_objects $pin] \
                                -filter "direction == output"]
            }
            if {[llength $driver] != 1} {
                error "eco: no single driver for $name"
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
            if {[lsearch -exact $drivers $inst] < 0} {
                lappend drivers $inst
            }
        }
        set count 0
        foreach inst $drivers {
            set master [[$inst getMaster] getName]
            set stronger [stronger_master $master]
            if {$stronger eq "" || [$inst isDoNotTouch] || [$inst isFixed]} {
                puts "eco: slew driver [$inst getName] ($master) left"
                continue
            }
            puts "eco: slew driver [$inst getName] $master -> $stronger"
            replace_cell [get_cells [$inst getName]] $stronger
            incr count
        }
        puts "eco: slew round $round, [llength $over] pins over $target ps, $count drivers stronger"
        if {$count == 0} break
    }
    return $over
}
