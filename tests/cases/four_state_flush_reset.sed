# =============================================================================
# four_state_flush_reset.sed : egress write-side flush state without reset
# =============================================================================
/^    if (wr_rst) begin$/,/^    end else if (w_state == W_DONE) begin$/c\
    if (w_state == W_DONE) begin
s/^    end else if (r_state_seen == R_PEND) begin$/    end else if (wr_rst | (r_state_seen == R_PEND)) begin/
