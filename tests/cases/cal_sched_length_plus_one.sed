# =============================================================================
# cal_sched_length_plus_one.sed : multiframe one position longer (cal_sched.v)
# =============================================================================
s/^\(\s*wire \[12:0\] length_last *= cfg_cal_length - \)13'd1;/\113'd0;/
