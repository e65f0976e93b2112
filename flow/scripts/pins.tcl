# =============================================================================
# pins.tcl : port placement by edge
# =============================================================================

source flow/scripts/setup.tcl
load_design 2_1_floorplan

# The span in die y (or x) of the named macros, for pins beside them
proc beside {edge args} {
    set low  1e9
    set high -1e9
    foreach path $args {
        set pattern [string map {/ ?} $path]
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match $pattern [$inst getName]]} continue
            set box [$inst getBBox]
            if {$edge in {left right}} {
                set low  [expr {min($low,  [ord::dbu_to_microns [$box yMin]])}]
                set high [expr {max($high, [ord::dbu_to_microns [$box yMax]])}]
            } else {
                set low  [expr {min($low,  [ord::dbu_to_microns [$box xMin]])}]
                set high [expr {max($high, [ord::dbu_to_microns [$box xMax]])}]
            }
        }
    }
    return "$edge:$low-$high"
}

# West, packet switch, beside the ingress FIFOs
set_io_pin_constraint -region [beside left u_ing_fifo/u_ram*/u_mem] \
    -pin_names [get_ports {ing_*}]

# East, ODU framer, beside the egress FIFOs
set_io_pin_constraint -region [beside right u_egr_fifo/u_ram*/u_mem] \
    -pin_names [get_ports {egr_*}]

# North. The core clocks enter at the centre, just east of the bank column,
# where the mux and the trunk start. Packet and framer clocks and resets
# enter at the corners nearest their FIFOs.
set_io_pin_constraint -region top:55-58   -pin_names [get_ports {clk_a clk_b scan_clk}]
set_io_pin_constraint -region top:3-9     -pin_names [get_ports {pkt_clk pkt_rst_n}]
set_io_pin_constraint -region top:106-112 -pin_names [get_ports {odu_clk odu_rst_n}]
set_io_pin_constraint -region top:12-36   -pin_names [get_ports {hclk ahb_*}]
set_io_pin_constraint -region top:60-84   -pin_names [get_ports {core_rst_n test_*}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192

write_db $build/2_2_pins.odb
