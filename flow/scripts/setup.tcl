# =============================================================================
# setup.tcl : libraries and parasitic estimates for every stage
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set build    $::env(BUILD_DIR)
set macros   {fakeregfile_64x64 fakeram_256x128 fakeram7_2048x39 fakeram7_256x32}

# Slow corner. RVT only for the cells that the clock mux names.
source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*] 0]
    }
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Routing layers. M8 and M9 carry the chip's power.
set signal_layers M2-M7
set clock_layers  M4-M7

# Cells the flow may not pick
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG* *_ASAP7_75t_R}

proc load_design {stage} {
    global build dont_use platform signal_layers clock_layers
    read_db $build/$stage.odb
    read_sdc constraints/o1.sdc
    source $platform/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_dont_use $dont_use
}

# Legal placement after repair, and supplies of the new buffers
proc legalize {} {
    detailed_placement
    optimize_mirroring
    check_placement -verbose
    global_connect
}
