# =============================================================================
# core_ctrl_blocks_double.sed : PERF_BLOCKS counts two for each block (core_ctrl.v)
# =============================================================================
s/^\(\s*perf_block_count <= perf_block_count + \){31'd0, perf_block};/\1{30'd0, perf_block, 1'b0};/
