# =============================================================================
# report_placed.tcl : placed timing in O1 at SS, and flow checks
# =============================================================================

source flow/scripts/setup.tcl
load_design 3_4_placed
estimate_parasitics -placement

set block  [ord::get_db_block]
set output $build/reports/placed_o1_ss.rpt

# -----------------------------------------------------------------------------
# Flow checks
# -----------------------------------------------------------------------------

# Unconstrained endpoints, unclocked or doubly clocked registers and loops.
# Port delays are left to sign-off, since the resets have none by design.
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
    error "report_placed: the constraints leave paths untimed"
}

# Every supply pin on its net
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            sta::report_line "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
            incr floating
        }
    }
}
if {$floating} {
    error "report_placed: $floating supply pins unconnected"
}

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

set fields {slew cap input_pins fanout}

# The stages named after the pipeline, from the registers or macros that
# start them
set stages {
    "S1 calendar read"           {u_cal_sched/u_cal*/u_mem}
    "S2 flop-table lookup"       {u_client_buf/id_* u_just_eng/id_*}
    "S3 justification decision"  {u_just_eng/u_state/u_mem}
    "S5 bank read data"          {u_client_buf/u_bank*/u_mem}
}

report_wns
report_tns
report_worst_slack -max
report_worst_slack -min

sta::redirect_file_begin $output
sta::report_line "Placed timing, mode o1, corner SS (0.63 V, 100 C), estimated wires, ideal clocks"
sta::report_line ""
report_wns
report_tns
report_worst_slack -min
sta::report_line ""
sta::report_line "Worst paths"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields $fields -digits 1
foreach {title patterns} $stages {
    sta::report_line ""
    sta::report_line "Stage $title"
    report_checks -path_delay max -from [get_cells $patterns] -fields $fields -digits 1
}
sta::report_line ""
sta::report_line "Hold, ideal clocks"
report_checks -path_delay min -group_path_count 3 -format end
sta::redirect_file_end

# Cells and area by unit, macros apart
set units [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$inst getName]
    set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "top"}]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {![dict exists $units $unit]} {
        dict set units $unit [dict create cells 0 area 0.0]
    }
    dict set units $unit cells [expr {[dict get $units $unit cells] + 1}]
    dict set units $unit area [expr {[dict get $units $unit area] + $area}]
}
set table [open $build/reports/placed_units.txt w]
puts $table [format "%-16s %8s %10s" unit cells area_um2]
foreach unit [lsort [dict keys $units]] {
    puts $table [format "%-16s %8d %10.1f" $unit [dict get $units $unit cells] [dict get $units $unit area]]
}
close $table

report_design_area
puts "report_placed: timing written to $output"
