# =============================================================================
# core_ctrl_active_zero.sed : CAL_SWAP reads calendar 0 active (core_ctrl.v)
# =============================================================================
s/^\(\s*A_CAL_SWAP *: host_rdata <= \){30'd0, cal_active, swap_pending};/\1{30'd0, 1'b0, swap_pending};/
