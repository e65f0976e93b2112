# =============================================================================
# shift.sdc : timing constraints of scan shift
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

# scan_clk is the only clock. It reaches the core through the core mux and
# the packet, framer and register-port domains through their test muxes.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan on. The functional clocks are held low, so every mux passes scan_clk
# alone.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports test_se]
set_case_analysis 0 [get_ports {clk_a clk_b pkt_clk odu_clk hclk}]

source constraints/environment.sdc
source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Interfaces
# -----------------------------------------------------------------------------

set scan_clock [at_mean_arrival scan_clk]

# Packet switch, west edge
set packet_inputs  [get_ports {ing_valid ing_data[*] ing_sop ing_eop ing_empty[*] ing_client[*] ing_length[*]}]
set packet_outputs [get_ports {ing_ready ing_credit_valid ing_credit_client[*] ing_credit_init}]
set_input_delay  {*}$scan_clock -max 640 $packet_inputs
set_input_delay  {*}$scan_clock -min 60  $packet_inputs
set_output_delay {*}$scan_clock -max 580 $packet_outputs
set_output_delay {*}$scan_clock -min 0   $packet_outputs

# ODU framer, east edge
set framer_outputs [get_ports {egr_valid egr_data[*] egr_kind[*] egr_mfs}]
set_input_delay  {*}$scan_clock -max 700 [get_ports egr_ready]
set_input_delay  {*}$scan_clock -min 0   [get_ports egr_ready]
set_output_delay {*}$scan_clock -max 625 $framer_outputs
set_output_delay {*}$scan_clock -min 0   $framer_outputs

# Register port, north edge
set register_inputs  [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set register_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq}]
set_input_delay  {*}$scan_clock -max 2200 $register_inputs
set_input_delay  {*}$scan_clock -min 0    $register_inputs
set_output_delay {*}$scan_clock -max 2000 $register_outputs
set_output_delay {*}$scan_clock -min 0    $register_outputs

# Test, north edge
set test_inputs [get_ports {test_mode test_se test_si[*]}]
set_input_delay  {*}$scan_clock -max 2200 $test_inputs
set_input_delay  {*}$scan_clock -min 0    $test_inputs
set_output_delay {*}$scan_clock -max 2000 [get_ports {test_so[*]}]
set_output_delay {*}$scan_clock -min 0    [get_ports {test_so[*]}]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# The resets assert asynchronously and release through two-flop synchronizers
# on scan_clk here. Each is bounded to one scan period and has no hold check.
foreach port {core_rst_n pkt_rst_n odu_rst_n} {
    set_max_delay -ignore_clock_latency 10000 -from [get_ports $port]
    set_false_path -hold -from [get_ports $port]
}
