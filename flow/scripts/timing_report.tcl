# =============================================================================
# timing_report.tcl : routed timing of one mode and corner
# =============================================================================

set mode     $::env(REPORT_MODE)
set corner   $::env(REPORT_CORNER)
set database $::env(REPORT_DB)
set spef     $::env(REPORT_SPEF)
set output   $::env(REPORT_FILE)
set summary  $::env(REPORT_SUMMARY)
set fields   {slew cap input_pins fanout}

# Every section ends in a line of its own, which the make rule counts. An
# error anywhere ends the session with a failure and no summary line.
set sections {}
proc section {title} {
    global sections
    lappend sections $title
    sta::report_line ""
    sta::report_line [string repeat = 78]
    sta::report_line $title
    sta::report_line [string repeat = 78]
}
proc section_done {} {
    global sections
    sta::report_line "-- end of section: [lindex $sections end]"
}

# The ASAP7 libraries set ps, and an endpoint that no path of the group
# reaches has an infinite slack
proc ps {slack} {
    if {$slack eq "" || abs($slack) > 1e20} { return none }
    return [format %.2f $slack]
}

if {[catch {

if {$mode ni {o1 o0 shift} || $corner ni {SS TT FF}} {
    error "mode $mode or corner $corner unknown"
}
foreach file [list $database $spef constraints/$mode.sdc] {
    if {![file readable $file]} { error "$file not found" }
}

# -----------------------------------------------------------------------------
# Design, one corner
# -----------------------------------------------------------------------------

# Libraries of this corner alone, the sequential cells with the clock
# gates' arc condition removed (kit_libraries.tcl)
source flow/scripts/kit_libraries.tcl
set libraries [read_kit_libraries [string tolower $corner] $::env(REPORT_SEQ_DIR)]

# The clocks are asynchronous and their crossings bounded by maximum
# delays, so the timer's search for a common period finds none
suppress_message STA 1010

# The parasitics go in ahead of the constraints, since the port budgets
# count from the register nearest the mean clock arrival, and again after
# them, since the timer keeps a net's reduced model once the constraints
# have asked for an arrival and a later port load would not reach it.
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_spef $spef

# In shift the constraints' case analysis holds test_mode and test_se at
# 1, as the sign-off reads them. The clock gates' arc without its condition
# (kit_libraries.tcl) passes scan_clk to the core tree, so no port is lifted.

sta::redirect_file_begin $output

section "Run"
sta::report_line [format "%-12s %s" Mode $mode]
sta::report_line [format "%-12s %s" Corner $corner]
sta::report_line [format "%-12s %s" Database $database]
sta::report_line [format "%-12s %s" Parasitics $spef]
sta::report_line [format "%-12s %s" Constraints constraints/$mode.sdc]
sta::report_line [format "%-12s %s" Libraries [join [lmap library $libraries {file tail $library}] "\n             "]]
sta::report_line "The fakeram and fakeregfile views are typical at every corner, so paths"
sta::report_line "through the macros are estimates."
section_done

# -----------------------------------------------------------------------------
# Slack by path group
# -----------------------------------------------------------------------------

# WNS and TNS of each path group (capture clock, bounded paths, recovery)
# from the worst slack of every endpoint in it
set endpoints [sta::endpoints]
set groups    [lsort [sta::path_group_names]]
if {![llength $endpoints] || ![llength $groups]} {
    error "no timed endpoint or path group"
}
set totals [dict create]
foreach check {max min} {
    section [expr {$check eq "max" ? "Setup slack by path group (ps)" : "Hold slack by path group (ps)"}]
    sta::report_line [format "%-22s %10s %12s %10s %10s" Group WNS TNS Endpoints Failing]
    set worst_all ""
    set total_all 0.0
    set failing_all 0
    foreach group $groups {
        set worst ""
        set total 0.0
        set count 0
        set failing 0
        foreach pin $endpoints {
            set slack [sta::endpoint_slack $pin $group $check]
            if {abs($slack) > 1e20} continue
            incr count
            if {$worst eq "" || $slack < $worst} { set worst $slack }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        if {!$count} continue
        sta::report_line [format "%-22s %10s %12s %10d %10d" $group [ps $worst] [ps $total] $count $failing]
        if {$worst_all eq "" || $worst < $worst_all} { set worst_all $worst }
        set total_all [expr {$total_all + $total}]
        incr failing_all $failing
    }
    sta::report_line [format "%-22s %10s %12s %10s %10d" "All groups" [ps $worst_all] [ps $total_all] "" $failing_all]
    dict set totals $check [list $worst_all $total_all $failing_all]
    section_done
}

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------

section "Worst setup endpoints"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
section_done

section "Worst setup path of each group"
report_checks -path_delay max -group_path_count 1 -fields $fields -digits 1
section_done

section "Worst hold endpoints"
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
section_done

section "Worst hold path of each group"
report_checks -path_delay min -group_path_count 1 -fields $fields -digits 1
section_done

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

section "Clock latency"
report_clock_latency -include_internal_latency -digits 1
section_done

section "Clock skew, setup"
report_clock_skew -setup -include_internal_latency -digits 1
section_done

section "Clock skew, hold"
report_clock_skew -hold -include_internal_latency -digits 1
section_done

# -----------------------------------------------------------------------------
# Slew, capacitance and fanout
# -----------------------------------------------------------------------------

# No fanout limit is set in the libraries or the constraints, and the
# fanout count of this OpenROAD build crashes on this design, so fanout is
# reported as the largest loads alone. A limit added later fails the
# session until it is counted here.
foreach file [concat $libraries [glob constraints/*.sdc]] {
    if {![catch {exec zgrep -q max_fanout $file}]} {
        error "$file sets a fanout limit, which this report does not count"
    }
}
set slew_count [sta::max_slew_violation_count]
set cap_count  [sta::max_capacitance_violation_count]

set loads {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set count 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        } else {
            incr count
        }
    }
    if {$driver ne ""} { lappend loads [list $count $driver] }
}
set loads [lsort -integer -decreasing -index 0 $loads]

section "Slew, capacitance and fanout"
sta::report_line [format "%-30s %d" "Pins over their slew limit" $slew_count]
sta::report_line [format "%-30s %d" "Pins over their capacitance" $cap_count]
sta::report_line [format "%-30s %s" "Pins over their fanout" "no limit set"]
sta::report_line ""
report_check_types -max_slew -max_capacitance -violators -max_count 20 -digits 1
sta::report_line ""
sta::report_line "Largest fanouts"
foreach entry [lrange $loads 0 9] {
    sta::report_line [format "  %6d  %s" {*}$entry]
}
section_done

# -----------------------------------------------------------------------------
# Exceptions
# -----------------------------------------------------------------------------

# Endpoints of the bounded paths, as the worst path to each that the
# exception's from and to admit. The hold cuts match the same paths.
proc endpoint_count {args} {
    llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 {*}$args]
}

section "Endpoints of the bounded paths"
if {$mode eq "shift"} {
    set bounds [list \
        "core_rst_n"  [list -from [get_ports core_rst_n]] \
        "pkt_rst_n"   [list -from [get_ports pkt_rst_n]] \
        "odu_rst_n"   [list -from [get_ports odu_rst_n]]]
} else {
    set core_source [expr {$mode eq "o1" ? "clk_a" : "clk_b"}]
    set idle_source [expr {$mode eq "o1" ? "clk_b" : "clk_a"}]
    set bounds [list \
        "core_rst_n"  [list -from [get_ports core_rst_n]] \
        "pkt_rst_n"   [list -from [get_ports pkt_rst_n]] \
        "odu_rst_n"   [list -from [get_ports odu_rst_n]]]
    foreach {from to} [list \
        $core_source pkt_clk       pkt_clk      $core_source \
        $core_source odu_clk       odu_clk      $core_source \
        $core_source hclk          hclk         $core_source \
        pkt_clk      hclk          $idle_source hclk \
        clk_a        clk_b         clk_b        clk_a] {
        lappend bounds "$from to $to" [list -from [get_clocks $from] -to [get_clocks $to]]
    }
    lappend bounds \
        "mux select"  [list -from [get_cells {u_core_ctrl/mode* u_rst_sync_core/release_q*}] \
                            -to [get_cells {u_core_clk_mux/meta_a* u_core_clk_mux/meta_b*}]] \
        "u_cred_fifo/entry to pkt_clk"   [list -from [get_cells u_cred_fifo/entry*] -to [get_clocks pkt_clk]] \
        "u_egr_fifo/side_mem to odu_clk" [list -from [get_cells u_egr_fifo/side_mem*] -to [get_clocks odu_clk]] \
        "u_core_ctrl/host_rdata to hclk" [list -from [get_cells u_core_ctrl/host_rdata*] -to [get_clocks hclk]]
}
sta::report_line [format "%-34s %10s" Exception Endpoints]
foreach {name selection} $bounds {
    sta::report_line [format "%-34s %10d" $name [endpoint_count {*}$selection]]
}
section_done

sta::redirect_file_end

# -----------------------------------------------------------------------------
# Summary line
# -----------------------------------------------------------------------------

lassign [dict get $totals max] setup_worst setup_total setup_failing
lassign [dict get $totals min] hold_worst hold_total hold_failing
set line [format "%-6s %-6s %9s %11s %8d %9s %8d %6d %6d %8s" $mode $corner \
    [ps $setup_worst] [ps $setup_total] $setup_failing [ps $hold_worst] $hold_failing \
    $slew_count $cap_count nolimit]
set stream [open $summary w]
puts $stream $line
close $stream
puts "timing_report: $mode $corner sections [llength $sections]"
puts "timing_report: $line"

} message]} {
    catch {sta::redirect_file_end}
    puts "timing_report: FAIL $mode $corner: $message"
    exit 1
}
