# =============================================================================
# egr_link_no_take.sed : egress link never takes a block (egr_link.v)
# =============================================================================
s/^\(\s*assign take = \)rd_valid & ~skid_valid & ~rst;/\11'b0;/
