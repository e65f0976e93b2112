# =============================================================================
# environment.sdc : port drivers, loads and on-chip variation
# =============================================================================

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram and fakeregfile views are typical only, so their own arcs carry
# a 10% derate in place of the 5%.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_2048x39 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only
