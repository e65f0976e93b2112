# =============================================================================
# ahb_regs_drop_count_upper.sed : DROP_COUNT reads 1 in its upper half (ahb_regs.v)
# =============================================================================
s/^\(\s*ahb_hrdata <= \){16'd0, drop_count};/\1{16'd1, drop_count};/
