# =============================================================================
# views_compare.tcl : boundary arcs of a timing model against flat timing
# =============================================================================

# One side, one mode and one corner a session. VIEW_SIDE flat times the
# final database with its SPEF, the mode's constraints read as the model's
# session reads them (views_procs.tcl), no OCV derate and no clock
# uncertainty, since the model carries neither. VIEW_SIDE model times one
# instance of the model in a top of the same ports, with the flat side's
# clock periods, propagated clocks, the same driving cell on the data inputs
# and 10 fF on the outputs. Each side writes a line for each arc, in ps:
#   setup PORT CLOCK value : latest arrival at the port before the clock's
#                            edge at its port, from the worst path
#   hold  PORT CLOCK value : earliest change at the port after that edge
#   out_max / out_min PORT CLOCK value : arrival at the output from the edge
# An arc that no path times is an error, and so is any error on the way.

set mode   $::env(VIEW_MODE)
set view_corner $::env(VIEW_CORNER)
set side   $::env(VIEW_SIDE)
set output $::env(VIEW_COMPARE_OUT)
set flow_corners [string tolower $view_corner]
file delete -force $output

if {[catch {

if {$mode ni {o1 o0 shift} || $view_corner ni {SS FF} || $side ni {flat model}} {
    error "mode $mode, corner $view_corner or side $side unknown"
}
source flow/scripts/setup.tcl
source flow/scripts/views_procs.tcl
set views $build/views

# Arcs: kind, port, clock
if {$mode eq "shift"} {
    set arcs {
        setup ing_data[0] scan_clk      hold ing_data[0] scan_clk
        setup egr_ready scan_clk        hold egr_ready scan_clk
        setup test_si[0] scan_clk       hold test_si[0] scan_clk
        out_max test_so[0] scan_clk     out_min test_so[0] scan_clk
        out_max egr_data[0] scan_clk    out_min egr_data[0] scan_clk
    }
} else {
    set arcs {
        setup ing_data[0] pkt_clk       hold ing_data[0] pkt_clk
        setup ing_valid pkt_clk         hold ing_valid pkt_clk
        setup egr_ready odu_clk         hold egr_ready odu_clk
        setup ahb_hwdata[0] hclk        hold ahb_hwdata[0] hclk
        out_max ing_ready pkt_clk       out_min ing_ready pkt_clk
        out_max egr_data[0] odu_clk     out_min egr_data[0] odu_clk
        out_max ahb_hrdata[0] hclk      out_min ahb_hrdata[0] hclk
    }
}

if {$side eq "flat"} {
    read_db $build/6_final.odb
    read_model_sdc $mode
    read_spef $views/prudhoe_map_$flow_corners.spef
    unset_timing_derate
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]
    set periods {}
    foreach clock [all_clocks] {
        dict set periods [get_full_name $clock] [get_property $clock period]
    }
} else {
    # The clock periods come from the flat side's file of this mode and corner
    set flat_file [string map {_model. _flat.} $output]
    if {![file readable $flat_file]} { error "$flat_file not found: run the flat side first" }
    set periods {}
    set input [open $flat_file]
    foreach line [split [read $input] \n] {
        if {[lindex $line 0] eq "period"} { dict set periods [lindex $line 1] [lindex $line 2] }
    }
    close $input
    # A top of the block's ports with one instance of the model
    set netlist [open $views/prudhoe_map.v]
    set header {}
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(wire|[A-Za-z0-9_]+_ASAP7_|fake)} $line]} break
        lappend header $line
    }
    close $netlist
    set header [join $header \n]
    if {![regsub {module prudhoe_map \(} $header {module compare_top (} header]} {
        error "no module header in $views/prudhoe_map.v"
    }
    set ports [regexp -all -inline {\m(?:input|output)\s+(?:\[\d+:\d+\]\s+)?(\w+);} $header]
    set names [lmap {match name} $ports {set name}]
    if {[llength $names] < 40} { error "[llength $names] port declarations read" }
    set top [file rootname $output].v
    set file [open $top w]
    puts $file $header
    puts $file " prudhoe_map u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
    puts $file "endmodule"
    close $file
    read_liberty $views/prudhoe_map_${mode}_$flow_corners.lib
    read_lef [lindex [lsort [glob $platform/lef/asap7_tech_*.lef]] 0]
    read_lef $views/prudhoe_map.lef
    read_verilog $top
    link_design compare_top
    foreach {name period} $periods {
        if {$name ni [lmap {kind port clock} $arcs {set clock}]} continue
        create_clock -name $name -period $period [get_ports $name]
    }
    set_propagated_clock [all_clocks]
    set clock_names [dict keys $periods]
    set data_inputs [lmap port [all_inputs] { if {[get_full_name $port] in $clock_names} continue; set port }]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L $data_inputs
    set_load 10 [all_outputs]
    foreach {kind port clock} $arcs {
        if {$kind in {setup hold}} {
            set_input_delay 0 -clock $clock [get_ports $port]
        } else {
            set_output_delay 0 -clock $clock [get_ports $port]
        }
    }
}

# Every arc from the worst path of its kind, after a full update
report_checks -path_delay max -group_path_count 1 > /dev/null
set lines {}
foreach {name period} $periods {
    lappend lines [format "period %s %.4f" $name $period]
}
foreach {kind port clock} $arcs {
    if {$kind in {setup hold}} {
        set delay [expr {$kind eq "setup" ? "max" : "min"}]
        set ends [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $delay -group_path_count 1]
    } else {
        set delay [expr {$kind eq "out_max" ? "max" : "min"}]
        set ends [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay $delay -group_path_count 1]
    }
    if {[llength $ends] != 1} { error "$kind $port $clock: [llength $ends] paths" }
    set end    [lindex $ends 0]
    set points [get_property $end points]
    set slack  [get_property $end slack]
    if {abs($slack) > 1e20} { error "$kind $port $clock: not timed" }
    set first  [get_property [lindex $points 0] arrival]
    set last   [get_property [lindex $points end] arrival]
    switch $kind {
        setup   { set value [expr {[dict get $periods $clock] - $first - $slack}] }
        hold    { set value [expr {$first - $slack}] }
        default { set value $last }
    }
    lappend lines [format "%s %s %s %.2f" $kind $port $clock $value]
}
set file [open $output w]
puts $file [join $lines \n]
close $file
puts "views_compare: $side $mode $view_corner, [expr {[llength $arcs] / 3}] arcs"

} message]} {
    file delete -force $output
    puts "views_compare: FAIL $side $mode $view_corner: $message"
    exit 1
}
