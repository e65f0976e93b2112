# =============================================================================
# kit_libraries.tcl : libraries of the timing reports and the SDC views
# =============================================================================

# read_kit_libraries CORNERS SEQ_DIR reads, for each corner (ss, tt, ff), the
# LVT, SLVT and RVT cells of the groups AO, INVBUF, OA, SIMPLE and SEQ, the
# first file of each in name order (at FF the older of the two SIMPLE RVT
# files, as the platform does), and the four macros' typical views. With
# more than one corner, each corner is defined and read on its own.
#
# The sequential cells come from SEQ_DIR, which 'make' fills from the kit
# (flow/reports.mk): the same libraries with the condition removed from the
# integrated clock gates' CLK to GCLK arc. With that condition, the timer
# passes no edge of scan_clk through the core mux's scan gate while shift's
# case analysis holds test_mode at 1, so that the core tree is unclocked
# when shift.sdc sets its port budgets: on run r22's final database at TT,
# 1,964 of the 12,610 registers had an arrival of scan_clk. The sign-off
# reads the sequential cells without the condition as well.
proc read_kit_libraries {corners seq_dir} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    set macros   {fakeregfile_64x64 fakeram_256x128 fakeram7_2048x39 fakeram7_256x32}
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    source $platform/liberty_suppressions.tcl
    set libraries {}
    foreach corner $corners {
        set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        set tag   [string toupper $corner]
        set files {}
        foreach vt {LVT SLVT RVT} {
            foreach group {AO INVBUF OA SIMPLE SEQ} {
                if {$group eq "SEQ"} {
                    set file $seq_dir/asap7sc7p5t_SEQ_${vt}_$tag.lib
                    if {![file readable $file]} { error "$file not found" }
                } else {
                    set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*]]
                    if {![llength $found]} { error "no $group $vt library at $tag" }
                    set file [lindex $found 0]
                }
                lappend files $file
            }
        }
        foreach macro $macros {
            lappend files $platform/lib/NLDM/$macro.lib
        }
        foreach file $files {
            read_liberty {*}$scope $file
        }
        lappend libraries {*}$files
    }
    return $libraries
}
