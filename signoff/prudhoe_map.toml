# =============================================================================
# prudhoe_map.toml : sign-off configuration of the mapper block
# =============================================================================

include = "signoff/prudhoe_map.limits.toml"
design  = "design.json"

[vars]
stage = "6_final"

[files]
synth = "build/prudhoe_map/1_synth.v"
odb   = "build/prudhoe_map/$stage.odb"
gds   = "build/prudhoe_map/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "o1"
sdc  = ["constraints/o1.sdc"]

[[mode]]
name = "o0"
sdc  = ["constraints/o0.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram7_256x32"

# The platform's model of the two-clock register file has the wrong ports
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { test_se = 0, test_mode = 0 }
ports  = ["test_si*", "test_so*"]
stage  = "layout"
reason = "scan flops, their enables and the eight chains are inserted after global placement"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "pkt_rst_n", "odu_rst_n"]
reason = "resets assert asynchronously and release through rst_sync in each domain"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_ing_fifo/w_gray", "u_ing_fifo/w_state", "u_ing_fifo/r_gray", "u_ing_fifo/r_state",
            "u_egr_fifo/w_gray", "u_egr_fifo/w_state", "u_egr_fifo/r_gray", "u_egr_fifo/r_state",
            "u_cred_fifo/w_gray", "u_cred_fifo/w_state", "u_cred_fifo/r_gray", "u_cred_fifo/r_state",
            "u_cred_fifo/r_bin[4]"]
gated_by = ["u_ing_fifo/w_state", "u_ing_fifo/r_state", "u_egr_fifo/w_state", "u_egr_fifo/r_state",
            "u_cred_fifo/w_state", "u_cred_fifo/r_state"]
reason   = "Gray-coded FIFO pointers and flush handshakes, each through sync_2ff, which the flush state clears; synthesis merges a pointer's top Gray bit with its binary bit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ing_link/clear_request", "u_core_ctrl/link_up", "u_ahb_regs/host_req", "u_core_ctrl/host_ack"]
reason = "level handshakes between the packet side, the core and the register port"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ing_link/drop_count_gray", "u_ing_link/drop_count[15]"]
reason = "Gray-coded drop counter read by the register port; synthesis merges its top bit with the binary count's"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_core_ctrl/mode", "u_rst_sync_core/release_q", "u_core_clk_mux/enable_a", "u_core_clk_mux/enable_b"]
gated_by = ["u_core_ctrl/mode", "u_rst_sync_core/release_q", "u_core_clk_mux/enable_a", "u_core_clk_mux/enable_b"]
reason   = "the clock select is the mode bit gated by the core reset; it enters each enable synchronizer of the mux beside the other branch's enable, and the register port's status synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_ctrl/core_rst", "u_cal_sched/swap_pending", "u_ing_link/ing_ready"]
reason = "status bits sampled by the register port"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs/host_write", "u_ahb_regs/host_addr", "u_ahb_regs/host_wdata", "u_core_ctrl/host_rdata", "host_rdata"]
reason = "request and response words held stable while the synchronized request or acknowledge is pending"

[[crossing]]
scheme = "qualified"
from   = ["u_egr_fifo/side_mem*", "u_cred_fifo/entry"]
reason = "FIFO words in flops, read only behind the synchronized write pointer"
