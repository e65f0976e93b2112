# =============================================================================
# clock_procs.tcl : net and buffer procedures of the clock tree stages
# =============================================================================

proc driver_net {inst_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "clock tree: no instance $inst_name"
    }
    return [[$inst findITerm Y] getNet]
}

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc iterm_location {iterm} {
    set found [$iterm getAvgXY]
    if {[lindex $found 0]} {
        return [lrange $found 1 2]
    }
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A placed buffer on input_net, driving a new clock net of its own name
proc add_buffer {name master x y input_net} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $input_net
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    return $output
}

# Macro clock pins on the given nets, taken off and returned with their nets.
# The tree builder would put macros on a tree of their own, clocked well
# ahead of their registers.
proc take_macro_clocks {nets} {
    set names {}
    foreach net $nets {
        lappend names [$net getName]
    }
    set taken {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni $names} continue
            if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
            lappend taken [list $iterm $net]
            $iterm disconnect
        }
    }
    return $taken
}

# Nets of a tree that drive registers rather than further buffers
proc leaf_nets {net} {
    set found {}
    set branches 0
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
            incr branches
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                set found [concat $found [leaf_nets $output]]
            }
        }
    }
    if {$branches < [llength [loads $net]]} {
        lappend found $net
    }
    return $found
}

# A leaf buffer of its own beside the macro's clock pin, fed from the net
# that feeds the nearest leaf of the tree, so that the macro sits at the
# registers' depth
proc hang_macro_clock {iterm tree name} {
    lassign [iterm_location $iterm] x y
    set feed $tree
    set distance -1
    foreach leaf [leaf_nets $tree] {
        if {[$leaf getFirstOutput] eq "NULL"} continue
        set driver [[$leaf getFirstOutput] getInst]
        lassign [$driver getLocation] leaf_x leaf_y
        set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < 0 || $d < $distance} {
            set feed [[$driver findITerm A] getNet]
            set distance $d
        }
    }
    set output [add_buffer $name BUFx8_ASAP7_75t_SL $x $y $feed]
    $iterm connect $output
    puts [format "clock tree: %s/%s on %s, fed from %s" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] $name [$feed getName]]
}

# Repeaters spaced evenly on the straight line between two points, at most
# step apart, fed from input_net, their nets on the given rule. Returns the
# net at the far end.
proc add_repeaters {prefix master from to input_net step ndr} {
    lassign $from from_x from_y
    lassign $to to_x to_y
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set count [expr {int(ceil(double($length) / $step)) - 1}]
    set net $input_net
    for {set index 1} {$index <= $count} {incr index} {
        set fraction [expr {double($index) / ($count + 1)}]
        set x [expr {int($from_x + $fraction * ($to_x - $from_x))}]
        set y [expr {int($from_y + $fraction * ($to_y - $from_y))}]
        set net [add_buffer ${prefix}_$index $master $x $y $net]
        assign_ndr -ndr $ndr -net [$net getName]
    }
    return $net
}

# Mean clock arrival at a list of sink pins, in ps
proc mean_arrival {iterms} {
    set total 0.0
    foreach iterm $iterms {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $iterms]}]
}
