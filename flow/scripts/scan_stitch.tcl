# =============================================================================
# scan_stitch.tcl : eight scan chains stitched by location
# =============================================================================

source flow/scripts/setup.tcl
load_design 3_2_global

set block  [ord::get_db_block]
set db     [ord::get_db]
set chains 8

source flow/scripts/clock_domain.tcl

proc location {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

proc first_stage {inst} {
    return [string match *meta* [$inst getName]]
}

# -----------------------------------------------------------------------------
# Flops by domain
# -----------------------------------------------------------------------------

set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set domain [clock_domain $inst]
    if {$domain eq ""} {
        error "scan_stitch: no clock source for [$inst getName]"
    }
    dict lappend flops $domain $inst
}

# One chain for each domain, the rest to whichever has the longest chains
set share [dict create]
dict for {domain members} $flops {
    dict set share $domain 1
}
for {set spare [expr {$chains - [dict size $share]}]} {$spare > 0} {incr spare -1} {
    set longest ""
    set length 0
    dict for {domain count} $share {
        set per_chain [expr {double([llength [dict get $flops $domain]]) / $count}]
        if {$per_chain > $length} {
            set longest $domain
            set length $per_chain
        }
    }
    dict incr share $longest
}

# -----------------------------------------------------------------------------
# Order
# -----------------------------------------------------------------------------

# Each domain is walked from south to north in 10 um bands, alternating
# direction in x, and cut into its chains. Falling-edge flops close their
# chain, so that each is loaded from the rising-edge flop before it in the
# same cycle. No chain ends on a synchronizer's first stage.
set band 10.0
set ordered {}
dict for {domain members} $flops {
    set keyed {}
    set falling {}
    foreach inst $members {
        if {[string match SDFL* [[$inst getMaster] getName]]} {
            lappend falling [list [expr {![first_stage $inst]}] [$inst getName] $inst]
            continue
        }
        lassign [location $inst] x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set walk {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend walk [lindex $entry 2]
    }
    set count  [dict get $share $domain]
    set length [expr {int(ceil(double([llength $walk]) / $count))}]
    for {set k 0} {$k < $count} {incr k} {
        set chain [lrange $walk [expr {$k * $length}] [expr {($k + 1) * $length - 1}]]
        if {$k == $count - 1} {
            foreach entry [lsort -index 1 [lsort -integer -index 0 $falling]] {
                lappend chain [lindex $entry 2]
            }
        }
        set last [expr {[llength $chain] - 1}]
        for {set i $last} {$i > 0 && [first_stage [lindex $chain $last]]} {incr i -1} {
            if {![first_stage [lindex $chain $i]]} {
                set moved [lindex $chain $i]
                set chain [lreplace $chain $i $i]
                lappend chain $moved
            }
        }
        lappend ordered [list $domain $chain]
    }
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

proc output_net {inst} {
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        $output connect $net
    }
    return $net
}

# An AND2 with test_mode beside the port, so that functional modes see no
# path through the scan ports
proc test_gate {name port_name} {
    set block [ord::get_db_block]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] $name]
    [$gate findITerm B] connect [[$block findBTerm test_mode] getNet]
    set pin [lindex [[$block findBTerm $port_name] getBPins] 0]
    set box [$pin getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - 2000, [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - 2000, [$box yMin]))}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    return $gate
}

# A tie cell left with no load goes too
proc remove_idle_tie {net} {
    if {$net eq "NULL"} return
    set loads 0
    set tie NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0 && $tie ne "NULL" && [string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}

# Buffers over groups of sinks, each placed at its group's centre
proc buffer_groups {sinks size master prefix} {
    set block [ord::get_db_block]
    set buffers {}
    for {set first 0} {$first < [llength $sinks]} {incr first $size} {
        set group [lrange $sinks $first [expr {$first + $size - 1}]]
        set name ${prefix}_[llength $buffers]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        set net [odb::dbNet_create $block ${name}_output]
        [$buffer findITerm Y] connect $net
        set x 0
        set y 0
        foreach sink $group {
            lassign [lindex $sink 1] sink_x sink_y
            set x [expr {$x + $sink_x}]
            set y [expr {$y + $sink_y}]
            [lindex $sink 0] connect $net
        }
        set x [expr {int($x / [llength $group])}]
        set y [expr {int($y / [llength $group])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend buffers [list [$buffer findITerm A] [list $x $y]]
    }
    return $buffers
}

set index 0
set report [open $build/reports/scan_chains.txt w]
foreach entry $ordered {
    lassign $entry domain chain

    # Chain input
    set head [test_gate scan_in_gate_$index test_si\[$index\]]
    [$head findITerm A] connect [[$block findBTerm test_si\[$index\]] getNet]
    set net [odb::dbNet_create $block scan_in_$index]
    [$head findITerm Y] connect $net

    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }

    # Chain output. The RTL drives the port low through a buffer or tie,
    # which is removed.
    set port_net [[$block findBTerm test_so\[$index\]] getNet]
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match {BUF*} [[$driver getMaster] getName]]} {
            set tie_net [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            remove_idle_tie $tie_net
        } else {
            $iterm disconnect
        }
    }
    set tail [test_gate scan_out_gate_$index test_so\[$index\]]
    [$tail findITerm A] connect $net
    [$tail findITerm Y] connect $port_net

    puts $report "chain $index  domain $domain  flops [llength $chain]  first [[lindex $chain 0] getName]  last [[lindex $chain end] getName]"
    foreach inst $chain {
        puts $report "  [$inst getName]"
    }
    incr index
}
close $report

# -----------------------------------------------------------------------------
# Scan enable
# -----------------------------------------------------------------------------

# test_se reaches every flop through two levels of buffers that follow the
# chain order, 24 flops to a leaf and 16 leaves to a branch, so that neither
# placement nor repair sees one net of 14,000 pins.
set leaves {}
foreach entry $ordered {
    set sinks {}
    foreach inst [lindex $entry 1] {
        set pin [$inst findITerm SE]
        set box [$inst getBBox]
        lappend sinks [list $pin [list [$box xMin] [$box yMin]]]
    }
    lappend leaves {*}[buffer_groups $sinks 24 BUFx2_ASAP7_75t_L scan_enable_leaf_[llength $leaves]]
}
set branches [buffer_groups $leaves 16 BUFx4_ASAP7_75t_L scan_enable_branch]
set enable_net [[$block findBTerm test_se] getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block test_se]
    [$block findBTerm test_se] connect $enable_net
}
foreach branch $branches {
    [lindex $branch 0] connect $enable_net
}
puts "scan_stitch: [llength $leaves] leaf and [llength $branches] branch buffers on test_se"

global_connect

# Legal placement, so that the chains and the buffers added here keep out of
# the macro halos before repair
detailed_placement
check_placement -verbose

write_db $build/3_3_stitched.odb
