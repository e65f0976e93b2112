# =============================================================================
# write_def.tcl : DEF of one stage for the layout picture
# =============================================================================

read_db $::env(BUILD_DIR)/$::env(IMAGE_STAGE).odb
write_def $::env(BUILD_DIR)/$::env(IMAGE_STAGE).def
