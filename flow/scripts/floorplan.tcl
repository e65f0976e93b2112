# =============================================================================
# floorplan.tcl : outline, rows, macro columns and tap cells
# =============================================================================

source flow/scripts/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
read_verilog $build/1_synth.v
link_design prudhoe_map
read_sdc constraints/o1.sdc
set_dont_use $dont_use

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# 4:1 core with the long axis north-south, and a margin for the pins. The
# cells of the frozen RTL as the floorplan reads them (9,705 um2), the macros
# (15,318 um2) and the taps fill 52% of it.
set core_width  110.16
set core_height 440.64
set margin      2.16
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set block      [ord::get_db_block]
set core       [$block getCoreArea]
set core_left  [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_low   [ord::dbu_to_microns [$core yMin]]
set core_high  [ord::dbu_to_microns [$core yMax]]
set site_width 0.054
set row_height 0.270

# The macro of the named instance path, found whatever the hierarchy divider
proc find_macro {path} {
    set pattern [string map {/ ?} $path]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match $path"
    }
    return [lindex $found 0]
}

# Place by the lower-left corner in core coordinates. x snaps down to a site.
# y snaps to the nearest row edge on which the macro's M4 pins also fall on
# the M4 tracks (pitch 0.048 um from 0.012 um). Rows are 0.27 um, so a
# mirrored macro whose height leaves its pins a third of a track off (the
# 2048x39 in MX) has no such row edge, and then moves up from the row edge by
# less than a track. Pins off the tracks stop the detailed router (DRT-0255).
proc place_at {path x y orientation} {
    global core_left core_low core_high site_width row_height
    set inst   [find_macro $path]
    set master [$inst getMaster]
    set pin_y  [pin_centre $master]
    if {$orientation in {MX R180}} {
        set pin_y [expr {[ord::dbu_to_microns [$master getHeight]] - $pin_y}]
    }
    set height [ord::dbu_to_microns [$master getHeight]]
    set x      [expr {$core_left + floor($x / $site_width + 1e-6) * $site_width}]
    set row    [expr {int(floor($y / $row_height + 1e-6))}]
    set found 0
    foreach step {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7 -8 8} {
        set y [expr {$core_low + ($row + $step) * $row_height}]
        set track [expr {($y + $pin_y - 0.012) / 0.048}]
        if {abs($track - round($track)) < 1e-3 && $y >= $core_low - 1e-6 && $y + $height <= $core_high + 1e-6} {
            set found 1
            break
        }
    }
    if {!$found} {
        set y     [expr {$core_low + $row * $row_height}]
        set track [expr {($y + $pin_y - 0.012) / 0.048}]
        set y     [expr {$y + (ceil($track - 1e-6) - $track) * 0.048}]
        if {$y + $height > $core_high + 1e-6} {
            set y [expr {$y - 0.048}]
        }
        if {$y < $core_low - 1e-6 || $y + $height > $core_high + 1e-6} {
            error "floorplan: no position for $path with its pins on the M4 tracks"
        }
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# y of the first signal pin's centre in the master's own frame
proc pin_centre {master} {
    foreach term [$master getMTerms] {
        if {[$term getSigType] ne "SIGNAL"} continue
        set box [lindex [[lindex [$term getMPins] 0] getGeometry] 0]
        return [expr {([ord::dbu_to_microns [$box yMin]] + [ord::dbu_to_microns [$box yMax]]) / 2}]
    }
}

proc macro_height {path} {
    return [ord::dbu_to_microns [[[find_macro $path] getMaster] getHeight]]
}

proc macro_width {path} {
    return [ord::dbu_to_microns [[[find_macro $path] getMaster] getWidth]]
}

set usable_width  [expr {$core_right - $core_left}]
set usable_height [expr {$core_high - $core_low}]

# West column, flush west, pins facing east toward the encapsulator.
# Residue and ingress FIFOs are stacked around the middle of the long axis.
set west_stack {u_gfp_encap/u_residue/u_mem u_ing_fifo/u_ram0/u_mem u_ing_fifo/u_ram1/u_mem u_ing_fifo/u_ram2/u_mem}
set west_gap   4.32
set west_total [expr {$west_gap * ([llength $west_stack] - 1)}]
foreach path $west_stack {
    set west_total [expr {$west_total + [macro_height $path]}]
}
set top [expr {($usable_height + $west_total) / 2}]
foreach path $west_stack {
    set top [expr {$top - [macro_height $path]}]
    place_at $path 0 $top MY
    set top [expr {$top - $west_gap}]
}

# Centre column at 35 um. Banks 0 and 1 (MY) keep their read pins at their
# south ends and banks 2 and 3 (R180) at their north ends, so all read data
# leaves toward the middle. The column fills the long axis, flush at both ends.
set centre_stack {
    u_client_buf/u_bank0/u_mem MY
    u_client_buf/u_bank1/u_mem MY
    u_just_eng/u_state/u_mem   MY
    u_client_buf/u_bank2/u_mem R180
    u_client_buf/u_bank3/u_mem R180
}
set centre_total 0.0
foreach {path orientation} $centre_stack {
    set centre_total [expr {$centre_total + [macro_height $path]}]
}
set centre_gap [expr {floor(($usable_height - $centre_total) / 4 / $row_height) * $row_height}]
set top $usable_height
foreach {path orientation} $centre_stack {
    set top [expr {$top - [macro_height $path]}]
    place_at $path 35.0 $top $orientation
    set top [expr {$top - $centre_gap}]
}

# East column, flush east, pins facing west toward the hub. Calendar 0 is
# flush north and calendar 1 flush south and mirrored, so both read ports face
# the egress FIFOs between them.
set calendar_x [expr {$usable_width - [macro_width u_cal_sched/u_cal0/u_mem]}]
place_at u_cal_sched/u_cal0/u_mem $calendar_x [expr {$usable_height - [macro_height u_cal_sched/u_cal0/u_mem]}] R0
place_at u_cal_sched/u_cal1/u_mem $calendar_x 0 MX

set fifo_x      [expr {$usable_width - [macro_width u_egr_fifo/u_ram0/u_mem]}]
set middle_low  [macro_height u_cal_sched/u_cal1/u_mem]
set middle_high [expr {$usable_height - [macro_height u_cal_sched/u_cal0/u_mem]}]
set fifo_height [macro_height u_egr_fifo/u_ram0/u_mem]
set fifo_gap    [expr {($middle_high - $middle_low - 2 * $fifo_height) / 3}]
place_at u_egr_fifo/u_ram0/u_mem $fifo_x [expr {$middle_high - $fifo_gap - $fifo_height}] R0
place_at u_egr_fifo/u_ram1/u_mem $fifo_x [expr {$middle_low + $fifo_gap}] R0

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------

# A 2 um keep-out around each macro, matching the grid's macro halo
set halo 2.0
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L

report_design_area
write_db $build/2_1_floorplan.odb
