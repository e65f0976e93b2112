# =============================================================================
# scan_insert.tcl : scan flops and test enables
# =============================================================================

source flow/scripts/setup.tcl
load_design 2_3_pdn

set block [ord::get_db_block]
set db    [ord::get_db]

# The net on a port, made if the port has none
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set enable_net [port_net test_se]

# -----------------------------------------------------------------------------
# Flops
# -----------------------------------------------------------------------------

# scan_replace stops on ASAP7, so each DFFHQN (DFFLQN) is replaced by the
# SDFH (SDFL) of the same drive, under the same name and nets. The scan flops
# have only QN, as the plain ones do, so no logic changes. Flops with an
# asynchronous reset have no scan twin and stay out of the chains. SE and SI
# are wired when the chains are stitched, once the flops have places.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> edge drive flavour]} continue
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "scan_insert: no scan twin for $master_name"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    incr swapped
}
puts "scan_insert: $swapped flops replaced by scan flops"

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------

# Gates outside the core clock mux open in shift through their test enable.
# The mux's own gates are steered by test_mode instead.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[string match u_core_clk_mux/* [$inst getName]]} continue
    set test_enable [$inst findITerm SE]
    $test_enable disconnect
    $test_enable connect $enable_net
    incr gates
}
puts "scan_insert: $gates clock gates take test_se"

global_connect
write_db $build/3_1_scan.odb
