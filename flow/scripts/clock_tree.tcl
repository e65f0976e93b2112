# =============================================================================
# clock_tree.tcl : clock trunk, taps and every leaf tree
# =============================================================================

source flow/scripts/setup.tcl
source flow/scripts/clock_procs.tcl
load_design 3_5_placed

set block [ord::get_db_block]

# Clock wires are estimated on M5, whose resistance is 19 ohm/um, rather
# than with the platform's 51 ohm/um, which overstates the tree's delay.
set_wire_rc -clock -layer M5

set core      [$block getCoreArea]
set core_low  [$core yMin]
set centre_x  [expr {([$core xMin] + [$core xMax]) / 2}]
set height    [expr {[$core yMax] - $core_low}]

proc at_height {fraction} {
    global core_low height
    return [expr {$core_low + int($fraction * $height)}]
}

proc quarter_of {y} {
    global core_low height
    return [expr {min(3, max(0, int(4.0 * ($y - $core_low) / $height)))}]
}

# The core clock below its mux, and the packet, framer and register port
# clocks below their test muxes
set core_clock   [driver_net u_core_clk_mux/u_merge]
set domain_roots [list \
    [driver_net u_pkt_clk_mux/u_select] \
    [driver_net u_odu_clk_mux/u_select] \
    [driver_net u_hclk_mux/u_select]]
set macro_clocks [take_macro_clocks [concat [list $core_clock] $domain_roots]]
puts "clock tree: [llength $macro_clocks] macro clock pins taken off the clock nets"

# -----------------------------------------------------------------------------
# Trunk and taps
# -----------------------------------------------------------------------------

# The core clock leaves the mux at the north edge. A trunk runs south along
# the centre line to the middle of the core, and an H of two branches splits
# it there into four taps on the centre line, each serving one quarter of the
# core's height. At SS a trunk buffer costs about 25 ps and 100 um of clock
# wire about 20 ps, so the trunk and branch wires are about 105 um long and
# the tap wires 55 um. Longer wires were slower still: in the first routed
# trial one 163 um tap wire came to 169 ps at FF. Every tap is two trunk
# stages and three H stages from the mux. The inner quarters hold most of
# the registers, so their leaf trees can be a level deeper than the outer
# ones.
set trunk_buffer BUFx16f_ASAP7_75t_SL
set core_sinks [loads $core_clock]
foreach iterm $core_sinks {
    $iterm disconnect
}

set shift  [expr {int(2.0 * [ord::microns_to_dbu 1.0])}]
set root   [add_buffer clk_trunk_root   $trunk_buffer $centre_x [at_height 0.985] $core_clock]
set repeat [add_buffer clk_trunk_repeat $trunk_buffer [expr {$centre_x - $shift}] [at_height 0.74] $root]
set middle [add_buffer clk_trunk_middle BUFx24_ASAP7_75t_SL $centre_x [at_height 0.5] $repeat]
set trunk  [list $root $repeat $middle]

set taps {}
foreach {side branch_at inner outer} {south 0.25 0.375 0.125 north 0.75 0.625 0.875} {
    set branch [add_buffer clk_${side}_branch $trunk_buffer [expr {$centre_x + $shift}] [at_height $branch_at] $middle]
    lappend trunk $branch
    foreach fraction [list $outer $inner] {
        lappend taps [list $fraction [add_buffer clk_tap_[expr {int($fraction * 8)}] $trunk_buffer $centre_x [at_height $fraction] $branch]]
    }
}
set taps [lmap entry [lsort -real -index 0 $taps] {lindex $entry 1}]

# The trunk and tap wires take double width and spacing, which halves their
# resistance against the estimate above
create_ndr -name clock_trunk -spacing {M4:M7 *2} -width {M4:M7 *2}
foreach net [concat $trunk $taps] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

set counts {0 0 0 0}
foreach iterm $core_sinks {
    set quarter [quarter_of [lindex [iterm_location $iterm] 1]]
    $iterm connect [lindex $taps $quarter]
    lset counts $quarter [expr {[lindex $counts $quarter] + 1}]
}
puts "clock tree: core sinks by quarter, south to north: $counts"

# -----------------------------------------------------------------------------
# Leaf trees
# -----------------------------------------------------------------------------

# One tree below each tap and below each domain root, all in one build,
# because a second build in one session stops with CTS-0065. Leaves take
# clusters of up to 30 registers within 60 um, which saves a level under
# each tap.
set tree_nets {}
foreach net $taps {
    lappend tree_nets [$net getName]
}

# Each domain's registers hang on buffers below its test mux, one for the
# main group and one for any registers more than 120 um from the group's
# median height (the reset synchronizers beside the north pins). The tree
# builder otherwise clones the mux to serve two distant groups and leaves
# the clone's registers off the tree.
# The muxes sit by the north pins and their main groups up to 320 um south,
# so a root buffer beside the mux and repeaters every 100 um carry the clock
# to each group. The mux alone gave 912 ps of slew at the far end.
set domain_trees {}
set group_sinks {}
set feed_step [ord::microns_to_dbu 100.0]
foreach net $domain_roots name {pkt odu hclk} {
    set mux [[$net getFirstOutput] getInst]
    set mux_location [$mux getLocation]
    set sinks [loads $net]
    foreach iterm $sinks {
        $iterm disconnect
    }
    set feed [add_buffer clk_${name}_root $trunk_buffer {*}$mux_location $net]
    assign_ndr -ndr clock_trunk -net [$feed getName]
    set heights [lsort -integer [lmap iterm $sinks {lindex [iterm_location $iterm] 1}]]
    set median [lindex $heights [expr {[llength $heights] / 2}]]
    set groups [dict create main {} far {}]
    foreach iterm $sinks {
        set far [expr {abs([lindex [iterm_location $iterm] 1] - $median) > [ord::microns_to_dbu 120.0]}]
        dict lappend groups [expr {$far ? "far" : "main"}] $iterm
    }
    dict for {group members} $groups {
        if {[llength $members] == 0} continue
        set x 0
        set y 0
        foreach iterm $members {
            lassign [iterm_location $iterm] sink_x sink_y
            set x [expr {$x + $sink_x}]
            set y [expr {$y + $sink_y}]
        }
        set count [llength $members]
        set centre [list [expr {$x / $count}] [expr {$y / $count}]]
        set group_feed [add_repeaters clk_${name}_${group}_feed $trunk_buffer $mux_location $centre $feed $feed_step clock_trunk]
        set root [add_buffer clk_${name}_${group} BUFx12f_ASAP7_75t_SL {*}$centre $group_feed]
        foreach iterm $members {
            $iterm connect $root
        }
        lappend tree_nets [$root getName]
        dict set domain_trees [$net getName] $group $root
        dict set group_sinks $root $members
        puts "clock tree: $name $group group of $count registers"
    }
}
set_dont_use $dont_use
clock_tree_synthesis \
    -clk_nets [join $tree_nets] \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -root_buf BUFx12f_ASAP7_75t_SL \
    -sink_clustering_enable \
    -sink_clustering_size 30 \
    -sink_clustering_max_diameter 60 \
    -no_obstruction_aware

set index 0
foreach entry $macro_clocks {
    lassign $entry iterm tree
    if {$tree eq $core_clock} {
        set tree [lindex $taps [quarter_of [lindex [iterm_location $iterm] 1]]]
    } else {
        set tree [dict get $domain_trees [$tree getName] main]
    }
    hang_macro_clock $iterm $tree clk_macro_$index
    incr index
}

# -----------------------------------------------------------------------------
# Far groups
# -----------------------------------------------------------------------------

# A far group's tree is shorter than its main group's, and in run r14 the
# packet side's drop counters by the north pins were clocked 240 ps ahead of
# the ingress logic that feeds them. A chain of buffers ahead of each far
# root delays it until its mean arrival is within one buffer of the main
# group's. The first buffer gives the delay of one, and the rest follow.
# The tree builder's clones of a far root share its input and move with it.
set_propagated_clock [all_clocks]
set delay_buffer BUFx2_ASAP7_75t_L
dict for {clock_net trees} $domain_trees {
    if {![dict exists $trees far]} continue
    set far_root [[[dict get $trees far] getFirstOutput] getInst]
    set root_inputs {}
    foreach iterm [loads [[$far_root findITerm A] getNet]] {
        if {[string match *[$far_root getName] [[$iterm getInst] getName]]} {
            lappend root_inputs $iterm
        }
    }
    set chain 0
    set needed 1
    while {$chain < 40} {
        estimate_parasitics -placement
        set lag [expr {[mean_arrival [dict get $group_sinks [dict get $trees main]]] \
            - [mean_arrival [dict get $group_sinks [dict get $trees far]]]}]
        if {$chain == 0} {
            set first_lag $lag
        } else {
            if {$chain == 1} {
                set step [expr {$first_lag - $lag}]
            }
            if {$step <= 0} {
                error "clock tree: a delay buffer on [$far_root getName] added no delay"
            }
            set needed [expr {int(round($lag / $step))}]
        }
        if {$lag < 0 || $needed < 1} break
        for {set index 0} {$index < $needed} {incr index} {
            incr chain
            set delayed [add_buffer [$far_root getName]_delay_$chain $delay_buffer {*}[$far_root getLocation] \
                [[lindex $root_inputs 0] getNet]]
            foreach iterm $root_inputs {
                $iterm disconnect
                $iterm connect $delayed
            }
        }
    }
    puts [format "clock tree: %s far group %d delay buffers, mean arrival %.1f ps ahead of the main group" [$far_root getName] $chain $lag]
}

# -----------------------------------------------------------------------------
# Legal placement and report
# -----------------------------------------------------------------------------

legalize

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_design_area
write_db $build/4_1_cts.odb
