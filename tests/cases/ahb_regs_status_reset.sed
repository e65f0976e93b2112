# =============================================================================
# ahb_regs_status_reset.sed : STATUS shows the client state never ready (ahb_regs.v)
# =============================================================================
s/^\(\s*assign status_word = .*active_b_seen, \)~link_up_seen};/\11'b1};/
