# =============================================================================
# ing_link_no_credit_init.sed : ing_credit_init never raised (ing_link.v)
# =============================================================================
s/^\(\s*ing_credit_init <= \)(state == L_WAIT) & link_up_seen;/\11'b0;/
