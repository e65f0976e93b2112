# =============================================================================
# report_placed.tcl : placed timing in O1 at SS, and flow checks
# =============================================================================

source flow/scripts/setup.tcl
source flow/scripts/checks.tcl
load_design 3_5_placed
estimate_parasitics -placement

set block  [ord::get_db_block]
set output $build/reports/placed_o1_ss.rpt

check_stage report_placed

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

set fields {slew cap input_pins fanout}

# Pipeline stages, each from its launching registers or macros to its
# capturing registers
set client_ids   {u_just_eng/id_state* u_just_eng/id_select* u_client_buf/id_pipe* u_client_buf/id_select*}
set select_flops {u_just_eng/id_select* u_client_buf/id_select*}
set stages [list \
    "S1 calendar read to client ID"   {u_cal_sched/u_cal*/u_mem}    $client_ids \
    "S2 flop-table lookup"            $select_flops                 {} \
    "S3 256x32 read to the decision"  {u_just_eng/u_state/u_mem}    {} \
    "S5 bank read data to S6"         {u_client_buf/u_bank*/u_mem}  {}]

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
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -fields $fields -digits 1
foreach {title from to} $stages {
    sta::report_line ""
    sta::report_line "Stage $title"
    if {[llength $to]} {
        report_checks -path_delay max -from [get_cells $from] -to [get_cells $to] -fields $fields -digits 1
    } else {
        report_checks -path_delay max -from [get_cells $from] -fields $fields -digits 1
    }
}
sta::report_line ""
sta::report_line "Hold, ideal clocks"
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay min -fields $fields -digits 1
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
