# =============================================================================
# functional.sdc : clocks, interfaces and crossings of O1 and O0
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk_a   -period 941.176  [get_ports clk_a]
create_clock -name clk_b   -period 1607.510 [get_ports clk_b]
create_clock -name pkt_clk -period 1280     [get_ports pkt_clk]
create_clock -name odu_clk -period $odu_clk_period [get_ports odu_clk]
create_clock -name hclk    -period 4000     [get_ports hclk]

# Setup uncertainty is 3% of the period, rounded up to 0.1 ps
foreach clock [all_clocks] {
    set_clock_uncertainty -setup [expr {ceil(0.3 * [get_property $clock period]) / 10.0}] $clock
    set_clock_uncertainty -hold 8 $clock
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Core clock mux
# The branch of the source that the mode leaves off is held low at its OR
# gate input. OpenSTA builds its clock network without case analysis, so the
# idle clock would still reach every core register through that input: the
# arc is disabled as well, and the core tree carries only the mode's clock.
# Both select synchronizers stay timed on their own clocks.
set idle_branch [expr {$core_source eq "clk_a" ? "B" : "A"}]
set_case_analysis 0 [get_pins u_core_clk_mux/u_merge/$idle_branch]
set_disable_timing -from $idle_branch -to Y [get_cells u_core_clk_mux/u_merge]

# Scan off. scan_clk is held low so that its gate in the core mux and the
# test muxes pass no scan_clk, and the scan ports carry no path.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports test_se]
set_case_analysis 0 [get_ports scan_clk]

source constraints/environment.sdc
source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Packet switch, west edge
# -----------------------------------------------------------------------------

set packet_clock   [at_mean_arrival pkt_clk]
set packet_inputs  [get_ports {ing_valid ing_data[*] ing_sop ing_eop ing_empty[*] ing_client[*] ing_length[*]}]
set packet_outputs [get_ports {ing_ready ing_credit_valid ing_credit_client[*] ing_credit_init}]
set_input_delay  {*}$packet_clock -max 640 $packet_inputs
set_input_delay  {*}$packet_clock -min 60  $packet_inputs
set_output_delay {*}$packet_clock -max 580 $packet_outputs
set_output_delay {*}$packet_clock -min 0   $packet_outputs

# -----------------------------------------------------------------------------
# ODU framer, east edge
# -----------------------------------------------------------------------------

set framer_clock   [at_mean_arrival odu_clk]
set framer_outputs [get_ports {egr_valid egr_data[*] egr_kind[*] egr_mfs}]
set_input_delay  {*}$framer_clock -max $egr_input_delay  [get_ports egr_ready]
set_input_delay  {*}$framer_clock -min 0                 [get_ports egr_ready]
set_output_delay {*}$framer_clock -max $egr_output_delay $framer_outputs
set_output_delay {*}$framer_clock -min 0                 $framer_outputs

# -----------------------------------------------------------------------------
# Register port and test, north edge
# -----------------------------------------------------------------------------

set fabric_clock     [at_mean_arrival hclk]
set register_inputs  [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set register_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq}]
set_input_delay  {*}$fabric_clock -max 2200 $register_inputs
set_input_delay  {*}$fabric_clock -min 0    $register_inputs
set_output_delay {*}$fabric_clock -max 2000 $register_outputs
set_output_delay {*}$fabric_clock -min 0    $register_outputs

# Test ports keep their budgets on hclk. test_mode gates the chains' inputs
# and outputs, so no path reaches them in this mode.
set test_inputs [get_ports {test_mode test_se test_si[*]}]
set_input_delay  {*}$fabric_clock -max 2200 $test_inputs
set_input_delay  {*}$fabric_clock -min 0    $test_inputs
set_output_delay {*}$fabric_clock -max 2000 [get_ports {test_so[*]}]
set_output_delay {*}$fabric_clock -min 0    [get_ports {test_so[*]}]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# The resets assert asynchronously and release through two-flop synchronizers.
# Each is bounded to one period of its domain's clock instead of being timed
# to a clock edge, and has no hold check, since the release is synchronized.
# core_rst_n also reaches the packet side's synchronizer of the core reset,
# which takes the core period as its bound too (1607.5 ps in O0 against the
# 1280 ps of pkt_clk). The bound only keeps the release within one capture.
foreach {port clock} [list core_rst_n $core_source pkt_rst_n pkt_clk odu_rst_n odu_clk] {
    set bound [get_property [get_clocks $clock] period]
    set_max_delay -ignore_clock_latency $bound -from [get_ports $port]
    set_false_path -hold -from [get_ports $port]
}

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

# Every crossing between these asynchronous clocks passes a two-flop
# synchronizer, a Gray-coded FIFO pointer or data held behind a synchronized
# handshake. It is bounded to the faster clock's period, which keeps a
# pointer's bits within one capture, and its hold check is dropped. The idle
# mux source still clocks its select synchronizer and its status bit.
set idle_source [expr {$core_source eq "clk_a" ? "clk_b" : "clk_a"}]
set crossings [list \
    $core_source pkt_clk       pkt_clk      $core_source \
    $core_source odu_clk       odu_clk      $core_source \
    $core_source hclk          hclk         $core_source \
    pkt_clk      hclk          $idle_source hclk \
    clk_a        clk_b         clk_b        clk_a]
foreach {from to} $crossings {
    set bound [expr {min([get_property [get_clocks $from] period], [get_property [get_clocks $to] period])}]
    set_max_delay -ignore_clock_latency $bound -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# The mux select is the mode bit gated by the core reset release, both on
# the core tree, and the mux samples it on the raw branch clocks through its
# two-flop enable synchronizers. In the mode's own clock this is a path
# inside one clock whose launch sits a full tree later than its capture, but
# the synchronizers take any arrival, so it is bounded to one period of the
# mode's clock and has no hold check. The mux switch simulation samples the
# select at random phases of both clocks and checks every phase at the mux
# output, and the mux select simulation asserts that the select changes only
# while the mux rests on one branch with both synchronizers settled, and
# that the two branch enables are never high together.
set mux_synchronizers [get_cells {u_core_clk_mux/meta_a* u_core_clk_mux/meta_b*}]
set mux_select        [get_cells {u_core_ctrl/mode* u_rst_sync_core/release_q*}]
set bound [get_property [get_clocks $core_source] period]
set_max_delay -ignore_clock_latency $bound -from $mux_select -to $mux_synchronizers
set_false_path -hold -from $mux_select -to $mux_synchronizers

# A FIFO word in flops is written on the same edge as its Gray pointer and is
# read only after the pointer has passed two destination flops. The words are
# therefore bounded to one destination period, which still leaves a period of
# margin over the synchronizer. This bound takes precedence over
# the clock pair's bound above, which in O1 is the shorter core period.
set fifo_words [list \
    u_cred_fifo/entry*    pkt_clk \
    u_egr_fifo/side_mem*  odu_clk]
foreach {words to} $fifo_words {
    set bound [get_property [get_clocks $to] period]
    set_max_delay -ignore_clock_latency $bound -from [get_cells $words] -to [get_clocks $to]
}

# The register port's response word is held from the core's acknowledge until
# the request falls, and is sampled only behind the acknowledge synchronizer,
# so it is bounded to one hclk period.
set bound [get_property [get_clocks hclk] period]
set_max_delay -ignore_clock_latency $bound -from [get_cells u_core_ctrl/host_rdata*] -to [get_clocks hclk]
