# =============================================================================
# ing_link_credit_at_init.sed : credit returned in the cycle after ing_credit_init (ing_link.v)
# =============================================================================
s/^\(\s*ing_credit_valid <= \)credit_take | drop_return;/\1credit_take | drop_return | ing_credit_init;/
