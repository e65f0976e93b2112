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
# Trunk, quarters and taps
# -----------------------------------------------------------------------------

# The core clock leaves the mux at the north edge. A trunk runs south along
# the centre line to the middle of the core, and an H of two branches splits
# it there into four quarter buffers on the centre line, each serving one
# quarter of the core's height. At SS a trunk buffer costs about 25 ps and
# 100 um of clock wire about 20 ps, so the trunk and branch wires are about
# 105 um long and the quarter wires 55 um.
#
# In run r14 each quarter fed one tap, and the tree builder hung up to 3,700
# registers below it, five levels deep, which took 110 to 170 ps of the 70 ps
# that the leaves are given. Each quarter now feeds taps that serve about
# 450 registers each, cut from the quarter by register count, so that no
# leaf tree is deeper than two levels below its tap.
set trunk_buffer BUFx16f_ASAP7_75t_SL
set tap_buffer   BUFx16f_ASAP7_75t_SL
set tap_sinks    450
set core_sinks [loads $core_clock]
foreach iterm $core_sinks {
    $iterm disconnect
}

set shift  [expr {int(2.0 * [ord::microns_to_dbu 1.0])}]
set root   [add_buffer clk_trunk_root   $trunk_buffer $centre_x [at_height 0.985] $core_clock]
set repeat [add_buffer clk_trunk_repeat $trunk_buffer [expr {$centre_x - $shift}] [at_height 0.74] $root]
set middle [add_buffer clk_trunk_middle $trunk_buffer $centre_x [at_height 0.5] $repeat]
set trunk  [list $root $repeat $middle]

set quarters {}
foreach {side branch_at inner outer} {south 0.25 0.375 0.125 north 0.75 0.625 0.875} {
    set branch [add_buffer clk_${side}_branch $trunk_buffer [expr {$centre_x + $shift}] [at_height $branch_at] $middle]
    lappend trunk $branch
    foreach fraction [list $outer $inner] {
        set quarter [add_buffer clk_quarter_[expr {int($fraction * 8)}] $trunk_buffer $centre_x [at_height $fraction] $branch]
        lappend quarters [list $fraction $quarter]
        lappend trunk $quarter
    }
}
set quarters [lmap entry [lsort -real -index 0 $quarters] {lindex $entry 1}]

# The trunk nets keep double spacing on M4 to M7. Double width on M4 and M5
# left 69 Rect Only violations on these nets in run r15's routing, so the
# width stays at the layer's own.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
foreach net $trunk {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

set by_quarter {{} {} {} {}}
foreach iterm $core_sinks {
    set quarter [quarter_of [lindex [iterm_location $iterm] 1]]
    lset by_quarter $quarter [concat [lindex $by_quarter $quarter] [list $iterm]]
}

set taps {}
foreach quarter $quarters members $by_quarter {
    set parts [expr {[llength $members] > 4 * $tap_sinks ? 8 : 4}]
    set index 0
    foreach part [split_sinks $members $parts] {
        lassign [centroid $part] x y
        set tap [add_buffer [[[$quarter getFirstOutput] getInst] getName]_tap_$index $tap_buffer $x $y $quarter]
        foreach iterm $part {
            $iterm connect $tap
        }
        lappend taps $tap
        incr index
    }
    puts "clock tree: [$quarter getName] feeds $parts taps for [llength $members] registers"
}

# A quarter of eight taps spreads them over its whole band, and on run r23's
# and r24's routes the quarter at 3/8 reached its taps through up to 75 ps
# of wire, around the SRAM beside its buffer. The far half of such a
# quarter's taps by centroid gets a second quarter buffer of its own at that
# half's centre, fed from the branch, so that each quarter buffer drives
# four taps and the trunk is routed with it from the first global routing.
foreach quarter $quarters {
    set driver [[$quarter getFirstOutput] getInst]
    set inputs [loads $quarter]
    if {[llength $inputs] != 8} continue
    lassign [$driver getLocation] driver_x driver_y
    set halves [split_sinks $inputs 2]
    set distances [lmap half $halves {
        lassign [centroid $half] x y
        expr {abs($x - $driver_x) + abs($y - $driver_y)}
    }]
    set far [lindex $halves [expr {[lindex $distances 1] > [lindex $distances 0]}]]
    set second [add_buffer [$driver getName]_far $trunk_buffer {*}[centroid $far] [[$driver findITerm A] getNet]]
    assign_ndr -ndr clock_trunk -net [$second getName]
    lappend trunk $second
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $second
    }
    puts "clock tree: [$driver getName]_far takes [llength $far] of [$quarter getName]'s taps"
}

# -----------------------------------------------------------------------------
# Leaf trees
# -----------------------------------------------------------------------------

# One tree below each tap and below each domain root, all in one build,
# because a second build in one session stops with CTS-0065. Leaves take
# clusters of up to 30 registers within 60 um, which saves a level under
# each tap.
set tree_nets [lmap net $taps {$net getName}]

# Each domain's registers hang on buffers below its test mux, one for the
# main group and one for any registers more than 120 um from the group's
# median height (the reset synchronizers beside the north pins). The tree
# builder otherwise clones the mux to serve two distant groups and leaves
# the clone's registers off the tree. The packet and framer port registers
# get a group and a tree of their own, because their port budgets are taken
# against their own mean arrival, and under the main group's tree in run
# r14 the packet side's port registers spread from 325 to 454 ps.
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
    set port_registers [port_registers $name]
    set groups [dict create main {} far {} port {}]
    foreach iterm $sinks {
        set far [expr {abs([lindex [iterm_location $iterm] 1] - $median) > [ord::microns_to_dbu 120.0]}]
        if {[dict exists $port_registers [string map {\\ {}} [[$iterm getInst] getName]]]} {
            dict lappend groups port $iterm
        } else {
            dict lappend groups [expr {$far ? "far" : "main"}] $iterm
        }
    }
    dict for {group members} $groups {
        if {[llength $members] == 0} continue
        set count [llength $members]
        set centre [centroid $members]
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
        set tree [nearest_driven $taps [iterm_location $iterm]]
    } else {
        set tree [dict get $domain_trees [$tree getName] main]
    }
    hang_macro_clock $iterm $tree clk_macro_$index
    incr index
}

# -----------------------------------------------------------------------------
# Far and port groups, and the domains against the core
# -----------------------------------------------------------------------------

# A far or port group's tree is shorter than its main group's, and in run
# r14 the packet side's drop counters by the north pins were clocked 240 ps
# ahead of the ingress logic that feeds them. A chain of buffers ahead of
# each such root delays it until its mean arrival is within one buffer of
# the main group's.
set_propagated_clock [all_clocks]
dict for {clock_net trees} $domain_trees {
    foreach group {far port} {
        if {![dict exists $trees $group]} continue
        set group_root [[[dict get $trees $group] getFirstOutput] getInst]
        delay_root $group_root [dict get $group_sinks [dict get $trees $group]] \
            [dict get $group_sinks [dict get $trees main]]
    }
}

# In scan shift every register runs on scan_clk, so the functional paths
# from the register port and the link domains into the core are timed as
# paths of one clock. In run r14 the register port's tree reached its
# registers 190 ps before the core tree, and sign-off read hold at -140.5 ps
# on those paths and -105 ps at the register port's outputs. Each domain's
# tree is therefore delayed at its root to the core tree's mean arrival.
# This costs nothing in O1 and O0, where the domains are asynchronous to the
# core and their port budgets follow their own mean arrival.
foreach net $domain_roots name {pkt odu hclk} {
    set domain_root [$block findInst clk_${name}_root]
    set members {}
    dict for {group root} [dict get $domain_trees [$net getName]] {
        set members [concat $members [dict get $group_sinks $root]]
    }
    delay_root $domain_root $members $core_sinks
}

# -----------------------------------------------------------------------------
# Legal placement and report
# -----------------------------------------------------------------------------

legalize

estimate_parasitics -placement
report_tree_parts $trunk $taps
dict for {root members} $group_sinks {
    set arrivals [lmap iterm $members {get_property [iterm_pin $iterm] arrival_max_rise}]
    puts [format "clock tree: %s %d registers, arrivals %.1f to %.1f ps, mean %.1f ps" [$root getName] \
        [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [mean_arrival $members]]
}
report_clock_skew
report_design_area
write_db $build/4_1_cts.odb
