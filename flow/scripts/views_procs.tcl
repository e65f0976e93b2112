# =============================================================================
# views_procs.tcl : procedures of the sessions that write and check the views
# =============================================================================

# Ports of the clocks defined so far
proc clock_ports {} {
    set ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend ports [get_full_name $source]
        }
    }
    return $ports
}

# A mode's constraints as the timing models see them. write_timing_model
# counts a clock port's driver into every arc of its clock, and the parent
# level times its own clock driver, so environment.sdc's driving cell is
# kept off the ports of the mode's clocks while the constraints are read.
# In shift test_mode holds the enable of the core mux's scan gate at 1, and
# OpenSTA passes no rising edge through a clock gate whose enable is held,
# so the core tree would go unclocked. Both scan ports are lifted, as in
# the flow's shift repair and the timing reports, and are not timed.
proc read_model_sdc {mode} {
    rename ::set_driving_cell ::sdc_set_driving_cell
    proc ::set_driving_cell {args} {
        set ports {}
        set clocks [clock_ports]
        foreach port [get_ports [lindex $args end]] {
            if {[get_full_name $port] ni $clocks} {
                lappend ports $port
            }
        }
        ::sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
    }
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    rename ::set_driving_cell {}
    rename ::sdc_set_driving_cell ::set_driving_cell
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports {test_mode test_se}]
        set_false_path -from [get_ports {test_mode test_se}]
    }
}
