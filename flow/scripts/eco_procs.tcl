# =============================================================================
# eco_procs.tcl : wire and placement procedures of the routed ECO stages
# =============================================================================

# Pins of every net with its instances' places and masters
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# Wires of the nets whose pins changed since the given signatures are
# removed, so that the next routing redraws those nets alone and keeps the
# rest. Returns the count.
proc clear_changed_wires {before} {
    set cleared 0
    dict for {name pins} [net_signatures] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [[ord::get_db_block] findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    return $cleared
}

# Masters of the placed instances
proc placed_masters {} {
    set placed [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set placed [$inst getName] [[$inst getMaster] getName]
        }
    }
    return $placed
}

# Cells that kept their place and size are locked while the new and resized
# ones are legalized, so that the routes around them stay valid
proc legalize_changed {placed} {
    set block [ord::get_db_block]
    set locked {}
    dict for {name master} $placed {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
}

# In shift test_mode holds the enable of the core mux's scan gate at 1, and
# OpenSTA passes no rising edge through a clock gate whose enable is held,
# so the whole core tree would go unclocked. test_mode is lifted, and is
# itself not timed.
proc lift_test_mode {mode} {
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports test_mode]
        set_false_path -from [get_ports test_mode]
    }
}

# The parasitics of a routed stage, at each corner
proc read_stage_spef {stage} {
    global build flow_corners
    foreach corner $flow_corners {
        read_spef -corner $corner $build/$stage.spef
    }
}
