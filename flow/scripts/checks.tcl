# =============================================================================
# checks.tcl : constraint, macro and supply checks of a stage
# =============================================================================

proc check_stage {label} {
    set block [ord::get_db_block]
    set failures 0

    # Unconstrained endpoints, unclocked or doubly clocked registers and loops.
    # Port delays are left to sign-off, since the resets have none by design.
    if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
        puts "$label: the constraints leave paths untimed or doubly clocked"
        incr failures
    }

    # Every supply pin on its net
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                if {$failures < 10} { puts "$label: unconnected supply [$inst getName]/[[$iterm getMTerm] getName]" }
                incr failures
            }
        }
    }

    # Macros fixed, inside the core, on the grid and apart
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "$label: macro $name is not fixed"
            incr failures
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "$label: macro $name leaves the core"
            incr failures
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            puts "$label: macro $name is off the manufacturing grid"
            incr failures
        }
        foreach other $boxes {
            lassign $other other_name other_box
            if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
                puts "$label: macros $name and $other_name overlap"
                incr failures
            }
        }
        lappend boxes [list $name $box]
    }

    if {$failures} {
        error "$label: $failures check failures"
    }
    puts "$label: checks pass"
}
