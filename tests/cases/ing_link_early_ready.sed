# =============================================================================
# ing_link_early_ready.sed : ing_ready rises with the link, before the init (ing_link.v)
# =============================================================================
s/^\(\s*ing_ready <= \)up & link_up_seen & fifo_wr_room;/\1link_up_seen \& fifo_wr_room;/
