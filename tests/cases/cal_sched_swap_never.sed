# =============================================================================
# cal_sched_swap_never.sed : swap never taken at the boundary (cal_sched.v)
# =============================================================================
s/^\(\s*wire *swap_now *= \)boundary & swap_pending;/\11'b0;/
