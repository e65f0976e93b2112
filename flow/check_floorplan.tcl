# =============================================================================
# check_floorplan.tcl : placed design against the floorplan and scan targets
# =============================================================================

set build    $::env(BUILD_DIR)
set settings [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/scripts/setup.tcl"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/3_5_placed.odb"}]
read_db $database

set block    [ord::get_db_block]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL  $message"
    incr failures
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc box_of {object} {
    set box [$object getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set core        [$block getCoreArea]
set core_left   [microns [$core xMin]]
set core_low    [microns [$core yMin]]
set core_right  [microns [$core xMax]]
set core_high   [microns [$core yMax]]
set die         [$block getDieArea]
set die_width   [microns [$die xMax]]
set die_height  [microns [$die yMax]]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

# Cells, taps and macros over the core
proc utilization {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set core [$block getCoreArea]
    return [expr {$area / ([microns [$core dx]] * [microns [$core dy]])}]
}

# The outline is sized for 52% on the synthesized netlist, which the floorplan
# database holds before scan and repair.
set start_target 0.52
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $build/2_1_floorplan.odb
set start [utilization [[$start_db getChip] getBlock]]
puts [format "start utilization   %.3f  (target %.2f)" $start $start_target]
if {abs($start - $start_target) > 0.01} {
    fail [format "start utilization %.3f is not %.2f" $start $start_target]
}

# Scan flops, the scan enable tree and repair may add ten points
set placed_limit [expr {$start_target + 0.10}]
set placed [utilization $block]
puts [format "placed utilization  %.3f  (limit %.2f)" $placed $placed_limit]
if {$placed > $placed_limit} {
    fail [format "placed utilization %.3f over %.2f" $placed $placed_limit]
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# Columns in core x, and each macro's column, orientation and rank from north
set core_width [expr {$core_right - $core_left}]
set columns [list west {0 20} centre {33 56} east [list [expr {$core_width - 21.33}] [expr {$core_width + 0.2}]]]
set expected {
    u_gfp_encap/u_residue/u_mem  west   MY   0
    u_ing_fifo/u_ram0/u_mem      west   MY   1
    u_ing_fifo/u_ram1/u_mem      west   MY   2
    u_ing_fifo/u_ram2/u_mem      west   MY   3
    u_client_buf/u_bank0/u_mem   centre MY   0
    u_client_buf/u_bank1/u_mem   centre MY   1
    u_just_eng/u_state/u_mem     centre MY   2
    u_client_buf/u_bank2/u_mem   centre R180 3
    u_client_buf/u_bank3/u_mem   centre R180 4
    u_cal_sched/u_cal0/u_mem     east   R0   0
    u_egr_fifo/u_ram0/u_mem      east   R0   1
    u_egr_fifo/u_ram1/u_mem      east   R0   2
    u_cal_sched/u_cal1/u_mem     east   MX   3
}
if {[llength $macros] != 13} {
    fail "[llength $macros] macros placed, 13 expected"
}

set grid [[ord::get_db_tech] getManufacturingGrid]
set heights {}
foreach {path column orientation rank} $expected {
    set found {}
    foreach inst $macros {
        if {[string match [string map {/ ?} $path] [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        fail "$path: [llength $found] macros match"
        continue
    }
    set inst [lindex $found 0]
    lassign [box_of $inst] left low right high
    lassign [dict get $columns $column] column_left column_right
    if {$left - $core_left < $column_left - 1e-3 || $right - $core_left > $column_right + 1e-3} {
        fail "$path lies outside the $column column"
    }
    if {[$inst getOrient] ne $orientation} {
        fail "$path is [$inst getOrient], $orientation expected"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$path is not fixed"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "$path is off the manufacturing grid"
    }
    if {$low < $core_low - 1e-3 || $high > $core_high + 1e-3 || $left < $core_left - 1e-3 || $right > $core_right + 1e-3} {
        fail "$path leaves the core"
    }
    dict set heights $column $rank $high
}

# North-to-south order within each column
dict for {column ranks} $heights {
    set previous 1e9
    foreach rank [lsort -integer [dict keys $ranks]] {
        set high [dict get $ranks $rank]
        if {$high > $previous} {
            fail "$column column out of order at rank $rank"
        }
        set previous $high
    }
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

# No standard cell within the 2 um halo of a macro
set halo 2.0
set keep_outs {}
foreach inst $macros {
    lassign [box_of $inst] left low right high
    lappend keep_outs [list [expr {$left - $halo + 0.01}] [expr {$low - $halo + 0.01}] \
        [expr {$right + $halo - 0.01}] [expr {$high + $halo - 0.01}] [$inst getName]]
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [box_of $inst] left low right high
    foreach keep_out $keep_outs {
        lassign $keep_out keep_left keep_low keep_right keep_high name
        if {$left < $keep_right && $right > $keep_left && $low < $keep_high && $high > $keep_low} {
            if {$intruders < 5} { puts "  [$inst getName] inside the halo of $name" }
            incr intruders
        }
    }
}
if {$intruders} {
    fail "$intruders cells inside macro halos"
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc edge_of {box} {
    global die_width die_height
    lassign $box left low right high
    if {$left <= 1e-3} { return west }
    if {$right >= $die_width - 1e-3} { return east }
    if {$high >= $die_height - 1e-3} { return north }
    if {$low <= 1e-3} { return south }
    return inside
}

proc macro_span {pattern axis} {
    global macros
    set low 1e9
    set high -1e9
    foreach inst $macros {
        if {![string match $pattern [$inst getName]]} continue
        lassign [box_of $inst] left bottom right top
        if {$axis eq "y"} {
            set low  [expr {min($low, $bottom)}]
            set high [expr {max($high, $top)}]
        }
    }
    return [list $low $high]
}

set ingress_span [macro_span u_ing_fifo?u_ram*?u_mem y]
set egress_span  [macro_span u_egr_fifo?u_ram*?u_mem y]
set third [expr {$die_width / 3}]
set windows [list \
    clk_a    [list [expr {$die_width / 2 - 8}] [expr {$die_width / 2 + 8}]] \
    clk_b    [list [expr {$die_width / 2 - 8}] [expr {$die_width / 2 + 8}]] \
    scan_clk [list [expr {$die_width / 2 - 8}] [expr {$die_width / 2 + 8}]] \
    pkt_clk  [list 0 $third] \
    odu_clk  [list [expr {2 * $third}] $die_width]]

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        fail "port $name has no pin"
        continue
    }
    set box [box_of [lindex $pins 0]]
    set edge [edge_of $box]
    lassign $box left low right high
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    if {[string match ing_* $name]} {
        set side west
        lassign $ingress_span span_low span_high
        if {$low < $span_low - 5 || $high > $span_high + 5} { fail "port $name is not beside the ingress FIFOs" }
    } elseif {[string match egr_* $name]} {
        set side east
        lassign $egress_span span_low span_high
        if {$low < $span_low - 5 || $high > $span_high + 5} { fail "port $name is not beside the egress FIFOs" }
    } else {
        set side north
    }
    if {$edge ne $side} {
        fail "port $name on the $edge edge, $side expected"
    }
    if {[dict exists $windows $name]} {
        lassign [dict get $windows $name] window_left window_right
        if {$left < $window_left || $right > $window_right} {
            fail "port $name outside x $window_left to $window_right"
        }
    }
    if {$layer ni {M4 M5 M6 M7}} {
        fail "port $name on $layer"
    }
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

source flow/scripts/clock_domain.tcl

# The loads of a net that take scan data, following buffers and inverters
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
            lappend loads $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
            lappend loads {*}[scan_loads [$output getNet]]
        } elseif {[string match AND2* $master] && [string match scan_out_gate_* [$inst getName]]} {
            lappend loads $inst
        }
    }
    return $loads
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}

set stitched 0
for {set index 0} {$index < 8} {incr index} {
    set port [$block findBTerm test_si\[$index\]]
    if {$port eq "NULL"} {
        fail "no port test_si\[$index\]"
        continue
    }
    set gate_net NULL
    foreach iterm [[$port getNet] getITerms] {
        set gate [$iterm getInst]
        if {[string match scan_in_gate_* [$gate getName]]} { set gate_net [[$gate findITerm Y] getNet] }
    }
    if {$gate_net eq "NULL"} {
        fail "chain $index has no input gate"
        continue
    }
    set domains {}
    set length 0
    set net $gate_net
    set last NULL
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            fail "chain $index forks or breaks after [llength $length] flops"
            break
        }
        set next [lindex $loads 0]
        if {[string match scan_out_gate_* [$next getName]]} {
            set so_net [[$next findITerm Y] getNet]
            if {[lsearch -exact [lmap b [$so_net getBTerms] {$b getName}] test_so\[$index\]] < 0} {
                fail "chain $index does not end at test_so\[$index\]"
            }
            break
        }
        set domain [clock_domain $next]
        dict incr domains [expr {$domain eq "" ? "unclocked" : $domain}]
        incr length
        set last $next
        set net [[$next findITerm QN] getNet]
        if {$length > $scan_flops} {
            fail "chain $index loops"
            break
        }
    }
    incr stitched $length
    puts [format "chain %d  %5d flops  %s" $index $length [dict keys $domains]]
    if {[dict size $domains] != 1} {
        fail "chain $index spans domains [dict keys $domains]"
    }
    if {$last ne "NULL" && [string match *meta* [$last getName]]} {
        fail "chain $index ends on the synchronizer stage [$last getName]"
    }
}
if {$stitched != $scan_flops} {
    fail "$stitched flops in chains, $scan_flops scan flops placed"
}

# -----------------------------------------------------------------------------
# Routing layers in the flow settings
# -----------------------------------------------------------------------------

set handle [open $settings]
set text [read $handle]
close $handle
foreach name {signal_layers clock_layers} {
    if {![regexp "set\\s+$name\\s+M(\\d)-M(\\d)" $text -> bottom top]} {
        fail "$settings sets no $name"
        continue
    }
    if {$bottom < 1 || $top > 7} {
        fail "$name M$bottom-M$top leave M1 to M7"
    }
}

if {$failures} {
    puts "check_floorplan: FAIL ($failures)"
    exit 1
}
puts "check_floorplan: PASS"
