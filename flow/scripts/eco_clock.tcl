# =============================================================================
# eco_clock.tcl : clock net edits on the first ECO's database
# =============================================================================

# Clock edits get a session of their own, ahead of the timing repairs, which
# then see the new clock cells' delays; the new nets have no parasitics
# until the routing after those repairs.
set flow_corners {ss ff}
source flow/scripts/setup.tcl
source flow/scripts/modes.tcl
source flow/scripts/clock_procs.tcl
source flow/scripts/eco_procs.tcl

lassign $::env(REPAIR_STAGES) mode stage_input stage_output
load_mode $stage_input $mode
read_stage_spef $stage_input
set block [ord::get_db_block]
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

set placed [placed_masters]
set before [net_signatures]
global_route -start_incremental

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# A clock port that meets several cells gets one buffer between them, so
# that the port sees a single known load
set port_buffer BUFx8_ASAP7_75t_SL
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "CLOCK"} continue
    set sinks [$net getITerms]
    if {[llength $sinks] < 2} continue
    set output [add_buffer [$bterm getName]_port $port_buffer {*}[centroid $sinks] $net]
    # The clock muxes are kept whole against repair, so their cells are
    # released for the reconnection alone
    foreach iterm $sinks {
        set inst [$iterm getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $output
        $inst setDoNotTouch $kept
    }
    puts "eco clock: [$bterm getName] buffered, [llength $sinks] loads"
}

# -----------------------------------------------------------------------------
# Domain groups against their main group
# -----------------------------------------------------------------------------

# The tree stage delays each domain's far and port groups until their mean
# arrival is within one buffer of the main group's (delay_root). In run r24
# the first ECO then sized the packet far group's delay buffer from BUFx2 to
# BUFx12f for the slew of its long net, and the group's 178 registers came
# 108 to 177 ps ahead of the packet main group at SS, so that each path from
# the main or port group into them, such as the drop count's Gray copy,
# lost that much of its setup. A group whose mean arrival is again ahead
# by more than one buffer gets a chain of delay buffers ahead of the
# buffer that drives its root and the root's clones, at that buffer's
# place, so that the chain's nets are short and the driver's long net
# stays as it is. The lag and the delay step are read on placement
# estimates of every net, since the first ECO leaves the clock nets that it
# edits without wires, which the input's extraction reads as pin loads
# alone: on run r25's 5_5_eco_o0 the packet far group's delay net was one
# of 39 such clock nets, and the extraction put the group 176.8 ps ahead of
# its main group where placement estimates put it 93.5 ps ahead. The
# extraction is read again after the chains.
proc chain_delay {first last} {
    expr {[get_property [iterm_pin [$last findITerm Y]] arrival_max_rise] -
          [get_property [iterm_pin [$first findITerm A]] arrival_max_rise]}
}

set delay_buffer BUFx2_ASAP7_75t_L
set chain_limit  40
estimate_parasitics -placement
set lags {}
foreach domain {pkt odu hclk} {
    set main [$block findInst clk_${domain}_main]
    if {$main eq "NULL"} continue
    set reference [mean_arrival [tree_sinks [[$main findITerm Y] getNet]]]
    foreach group {far port} {
        set root [$block findInst clk_${domain}_${group}]
        if {$root eq "NULL"} continue
        set feed [[$root findITerm A] getNet]
        set lag [expr {$reference - [mean_arrival [tree_sinks $feed]]}]
        lappend lags [list $domain $group $lag [[$feed getFirstOutput] getInst]]
    }
}
# One delay buffer's delay, the median of the tree stage's delay buffers
# that drive another delay buffer (BUFx2 into BUFx2)
set steps {}
foreach inst [$block getInsts] {
    if {![string match clk_*_delay_* [$inst getName]] || [[$inst getMaster] getName] ne $delay_buffer} continue
    set next [loads [[$inst findITerm Y] getNet]]
    if {[llength $next] != 1 || [[[[lindex $next 0] getInst] getMaster] getName] ne $delay_buffer} continue
    lappend steps [chain_delay $inst $inst]
}
if {[llength $steps] == 0} {
    error "eco clock: no delay buffer of the tree stage to measure"
}
set step [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
puts [format "eco clock: a delay buffer adds %.1f ps (median of %d)" $step [llength $steps]]

foreach entry $lags {
    lassign $entry domain group lag head
    set needed [expr {max(0, int(round($lag / $step)))}]
    if {$needed > $chain_limit} {
        error [format "eco clock: %s %s group %.1f ps ahead, over %d delay buffers" \
            $domain $group $lag $chain_limit]
    }
    set input [$head findITerm A]
    set chain {}
    for {set index 1} {$index <= $needed} {incr index} {
        set name clk_eco_${domain}_${group}_delay_$index
        set output [add_buffer $name $delay_buffer {*}[$head getLocation] [$input getNet]]
        $input disconnect
        $input connect $output
        lappend chain [$block findInst $name]
    }
    set added [expr {$needed > 0 ? [chain_delay [lindex $chain 0] [lindex $chain end]] : 0.0}]
    puts [format "eco clock: %s %s group %.1f ps ahead of the main group, %d delay buffers ahead of %s add %.1f ps" \
        $domain $group $lag $needed [$head getName] $added]
}
read_stage_spef $stage_input

# -----------------------------------------------------------------------------
# Long clock nets
# -----------------------------------------------------------------------------

# Latest arrival at a net's loads after its driver's output, in ps, or 0
# where the net carries no clock in this mode
proc wire_delay {net} {
    set start [get_property [iterm_pin [$net getFirstOutput]] arrival_max_rise]
    if {![string is double -strict $start] || abs($start) > 1e6} {
        return 0.0
    }
    set latest $start
    foreach iterm [loads $net] {
        set arrival [get_property [iterm_pin $iterm] arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            set latest [expr {max($latest, $arrival)}]
        }
    }
    return [expr {$latest - $start}]
}

proc worst_pin_slew {net} {
    set worst 0.0
    foreach iterm [loads $net] {
        set worst [expr {max($worst, [get_property [iterm_pin $iterm] slew_max])}]
    }
    return $worst
}

# The half of a net's loads farther from its driver, cut across the longer
# side of their box at the median
proc far_half {net} {
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    set halves [split_sinks [loads $net] 2]
    set distances [lmap half $halves {
        lassign [centroid $half] x y
        expr {abs($x - $driver_x) + abs($y - $driver_y)}
    }]
    return [lindex $halves [expr {[lindex $distances 1] > [lindex $distances 0]}]]
}

proc move_loads {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# A net over the pin slew limit keeps its delay: its far half moves behind a
# repeater of the driver's size, halfway between the driver and that half.
# A tree net whose wire adds more than the budget of one tree level gets a
# second driver of the same size for its far half, at that half's centre
# and fed from the driver's input, which takes the wire's delay off the
# insertion. Each net is judged once, on the routes of the input.
set pin_slew_limit [sta::max_slew_check_limit]
set wire_budget    40.0
set repeats        0
set splits         0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] || [llength [loads $net]] < 2} continue
    set slew  [worst_pin_slew $net]
    set delay [wire_delay $net]
    if {$slew <= $pin_slew_limit && $delay <= $wire_budget} continue

    set moved [far_half $net]
    lassign [$driver getLocation] driver_x driver_y
    lassign [centroid $moved] far_x far_y
    if {$slew > $pin_slew_limit} {
        set name clk_eco_repeat_[incr repeats]
        set output [add_buffer $name $master [expr {($driver_x + $far_x) / 2}] \
            [expr {($driver_y + $far_y) / 2}] $net]
    } else {
        set name clk_eco_split_[incr splits]
        set output [add_buffer $name $master $far_x $far_y [[$driver findITerm A] getNet]]
        # The near half is left a short net around its driver, and it drops
        # the trunk rule, as the far half's new net has none. In run r23 the
        # incremental global routing gave the ruled near half of quarter 3
        # 295 um of guides where a Steiner tree of its pins needs about
        # 135 um, and its taps switched up to 70 ps after the far half's.
        $net setNonDefaultRule NULL
    }
    move_loads $moved $output
    puts [format "eco clock: %s on %s (%s), %d loads moved, slew %.1f ps, wire %.1f ps" \
        $name [$net getName] $master [llength $moved] $slew $delay]
}

legalize_changed $placed
global_route -end_incremental
puts "eco clock: wires of [clear_changed_wires $before] changed nets removed"
write_db $build/$stage_output.odb
