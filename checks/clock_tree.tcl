# =============================================================================
# clock_tree.tcl : core clock skew and insertion, one mode and corner
# =============================================================================

set mode       $::env(CLOCK_MODE)
set corner     $::env(CLOCK_CORNER)
set check_name "clock_tree $mode $corner"
set report     $::env(REPORT)
source checks/verdict.tcl

set database        $::env(FINAL_DB)
set spef            $::env(FINAL_SPEF)
set estimate        [setting CLOCK_ESTIMATE 0]
set skew_limit      $::env(SKEW_LIMIT)
set insertion_limit $::env(INSERTION_LIMIT)
set root            u_core_clk_mux/u_merge/Y
set trunk_pattern   {clk_trunk_* clk_*_branch clk_quarter_? clk_quarter_?_far}
set tap_pattern     clk_quarter_*_tap_*
set macros          {fakeregfile_64x64 fakeram_256x128 fakeram7_2048x39 fakeram7_256x32}

if {![dict exists {o1 clk_a o0 clk_b} $mode] || $corner ni {SS FF}} {
    judge 0 "mode $mode or corner $corner unknown"
    finish
}
set source [dict get {o1 clk_a o0 clk_b} $mode]

# -----------------------------------------------------------------------------
# Design, one corner
# -----------------------------------------------------------------------------

require_file $database "database"
if {!$estimate} {
    require_file $spef "parasitics"
}

# Libraries of this corner alone. Of the two FF sets of SIMPLE RVT, the
# older is read, as the platform does.
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]]
        if {![llength $files]} {
            judge 0 "no $group $vt library at $corner"
            finish
        }
        read_liberty [lindex $files 0]
    }
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $database
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
if {$estimate} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement (development only)"
} else {
    read_spef $spef
    set parasitics $spef
}
sta::find_timing_cmd 1

note "Core clock tree, mode $mode ($source), corner $corner"
note ""
note [format "%-12s %s" Database $database]
note [format "%-12s %s" Parasitics $parasitics]
note [format "%-12s %s" Edge "rising edge of $source, late arrivals with the OCV derate of the constraints"]
note [format "%-12s %s" Root $root]
note [format "%-12s %s" Sinks "register and macro clock pins below the root, macros included in the skew"]

# An estimate never signs off the tree
if {$estimate} {
    judge 0 "parasitics estimated from placement, not extracted"
}
judge [get_property [get_clocks $source] is_propagated] "$source is propagated"

# -----------------------------------------------------------------------------
# Sinks below the mux
# -----------------------------------------------------------------------------

# Out edges of a pin by role, each role with the pins it leads to
proc edges_of {pin} {
    set roles {}
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        dict lappend roles [$edge role] [$edge to_pin]
    }
    $edges finish
    return $roles
}

# A load that passes the clock on is followed to its outputs. A clock gate
# passes it too, so the combinational arc is looked for before the register
# arcs.
# Each pin also carries the tap above it, for the figures by part.
set tree_drivers [list [get_pins $root]]
set loaded_drivers {}
set sinks  {}
set others {}
set visited {}
set tap_of [dict create [get_full_name [get_pins $root]] ""]
set sink_tap {}
set front  $tree_drivers
while {[llength $front]} {
    set next {}
    foreach driver $front {
        set wires [edges_of $driver]
        if {![dict exists $wires wire]} continue
        lappend loaded_drivers $driver
        set tap [dict get $tap_of [get_full_name $driver]]
        foreach load [dict get $wires wire] {
            set roles [edges_of $load]
            if {[dict exists $roles combinational]} {
                set instance [get_full_name [$load instance]]
                foreach output [dict get $roles combinational] {
                    if {[dict exists $visited $output]} continue
                    dict set visited $output 1
                    dict set tap_of [get_full_name $output] [expr {[string match $tap_pattern $instance] ? $instance : $tap}]
                    lappend next $output
                }
            } elseif {[dict exists $roles "Reg Clk to Q"] || [dict exists $roles "Latch En to Q"]
                      || [dict exists $roles setup] || [dict exists $roles hold]} {
                lappend sinks $load
                dict set sink_tap [get_full_name $load] $tap
            } else {
                lappend others $load
            }
        }
    }
    lappend tree_drivers {*}$next
    set front $next
}

# Parasitics on every net of the tree
if {!$estimate} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found \d+ unannotated drivers} $text]} {
        judge 0 "annotation report not understood"
        finish
    }
    set unannotated {}
    foreach line [split $text \n] {
        if {[regexp {^\s+(\S+)\s*$} $line -> name]} { dict set unannotated $name 1 }
    }
    # The tree builder's dummy loads (clkload*) drive nothing, so their
    # outputs carry no net and are left out.
    set bare 0
    foreach driver $loaded_drivers {
        if {[dict exists $unannotated [get_full_name $driver]]} { incr bare }
    }
    judge [expr {$bare == 0}] "$bare of [llength $loaded_drivers] tree nets without parasitics"
    note [format "%-12s %d" "Unloaded outputs" [expr {[llength $tree_drivers] - [llength $loaded_drivers]}]]
}

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------

# Late arrival of the source's rising edge at a pin, whichever edge it
# reaches the pin as. Paths of other clocks are counted apart.
set unparsed 0
set foreign  0
proc arrival_of {pin} {
    global source unparsed foreign
    set found ""
    foreach pin_edge {rise fall} {
        set paths [[lindex [$pin vertices] 0] path_iterator $pin_edge max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\d+ \S+ [\^v]max (\S+) ([\^v]) \(clock prop\)} [$path tag] -> clock edge]} {
                incr unparsed
                continue
            }
            if {$clock ne $source} {
                incr foreign
                continue
            }
            if {$edge ne "^"} continue
            set time [get_property $path arrival]
            if {$found eq "" || $time > $found} { set found $time }
        }
        $paths finish
    }
    return $found
}

# Insertion counts from the source edge at the port. The SDC's driving cell
# adds its delay on the port's net, so it stays in the insertion and is
# reported apart.
set port_pin     [sta::get_port_pin [get_ports $source]]
set port_arrival [arrival_of $port_pin]
set root_arrival [arrival_of [get_pins $root]]
if {$port_arrival eq "" || $root_arrival eq ""} {
    judge 0 "no arrival of $source at its port or at $root"
    finish
}
set driven ""
foreach load [dict get [edges_of $port_pin] wire] {
    set time [arrival_of $load]
    if {$time ne "" && ($driven eq "" || $time < $driven)} { set driven $time }
}

set insertion {}
set missing   0
set macro_pins 0
foreach sink $sinks {
    set time [arrival_of $sink]
    if {$time eq ""} {
        incr missing
        continue
    }
    set is_macro [expr {[get_property [$sink instance] ref_name] in $macros}]
    incr macro_pins $is_macro
    lappend insertion [list [expr {$time - $port_arrival}] [get_full_name $sink] $is_macro]
}
set insertion [lsort -real -index 0 $insertion]

judge [expr {[llength $sinks] > 0}] "[llength $sinks] sinks below $root"
judge [expr {$missing == 0}] "$missing sinks without an arrival of $source"
judge [expr {$unparsed == 0}] "$unparsed clock paths with a tag not understood"
note "Arrivals of other clocks at the sinks, left out: $foreign"
if {![llength $insertion]} {
    finish
}

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

set earliest [lindex $insertion 0 0]
set latest   [lindex $insertion end 0]
set skew     [expr {$latest - $earliest}]

set registers [lsearch -all -inline -index 2 $insertion 0]

note ""
note [format "%-28s %d (registers %d, macro clock pins %d)" Sinks [llength $insertion] [llength $registers] $macro_pins]
note [format "%-28s %8.1f ps" "Port arrival" $port_arrival]
note [format "%-28s %8.1f ps  (driving cell, included)" "Port to its first load" [expr {$driven - $port_arrival}]]
note [format "%-28s %8.1f ps" "Port to the mux output" [expr {$root_arrival - $port_arrival}]]
note [format "%-28s %8.1f ps" "Insertion, minimum" $earliest]
note [format "%-28s %8.1f ps  (limit %s)" "Insertion, maximum" $latest $insertion_limit]
note [format "%-28s %8.1f ps  (limit %s)" "Skew" $skew $skew_limit]
if {[llength $registers]} {
    set register_skew [expr {[lindex $registers end 0] - [lindex $registers 0 0]}]
    note [format "%-28s %8.1f to %.1f ps, skew %.1f ps" "Registers alone" [lindex $registers 0 0] [lindex $registers end 0] $register_skew]
}
if {$macro_pins} {
    note "The fakeram views are typical only, so figures that include macro pins are estimates."
}

# Parts of the tree: trunk buffers, and each tap with the sinks below it
note ""
note "Tree by part, insertion at each output and at the sinks below each tap"
foreach cell [get_cells -quiet $trunk_pattern] {
    set time [arrival_of [get_pins [get_full_name $cell]/Y]]
    if {$time ne ""} {
        note [format "  %-28s %8.1f ps" [get_full_name $cell] [expr {$time - $port_arrival}]]
    }
}
set by_tap {}
foreach entry $insertion {
    dict lappend by_tap [dict get $sink_tap [lindex $entry 1]] [lindex $entry 0]
}
foreach tap [lsort [dict keys $by_tap]] {
    set times [dict get $by_tap $tap]
    set output [expr {$tap eq "" ? "" : [arrival_of [get_pins $tap/Y]]}]
    note [format "  %-28s %8s ps, %5d sinks %8.1f to %.1f ps" [expr {$tap eq "" ? "(no tap)" : $tap}] \
        [expr {$output eq "" ? "-" : [format %.1f [expr {$output - $port_arrival}]]}] \
        [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

note ""
note "Latest sinks"
foreach entry [lreverse [lrange $insertion end-4 end]] {
    note [format "  %8.1f ps  %s" {*}[lrange $entry 0 1]]
}
note "Earliest sinks"
foreach entry [lrange $insertion 0 4] {
    note [format "  %8.1f ps  %s" {*}[lrange $entry 0 1]]
}
if {[llength $others]} {
    note "Loads of the tree that are neither sinks nor tree cells: [llength $others]"
    foreach pin [lrange $others 0 9] {
        note "  [get_full_name $pin]"
    }
}
note ""

judge [expr {$latest <= $insertion_limit}] [format "%s %s insertion %.1f ps, limit %s ps, at %s" $mode $corner $latest $insertion_limit [lindex $insertion end 1]]
judge [expr {$skew <= $skew_limit}] [format "%s %s skew %.1f ps, limit %s ps" $mode $corner $skew $skew_limit]

finish
