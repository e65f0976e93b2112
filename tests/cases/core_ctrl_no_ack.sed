# =============================================================================
# core_ctrl_no_ack.sed : core register requests never acknowledged (core_ctrl.v)
# =============================================================================
s/^\(\s*host_ack <= \)host_req_seen;/\11'b0;/
