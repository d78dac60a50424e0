# The top starts a table access without waiting for the front end to stop allocating,
# and the top's own assertion of that wait goes with it.
s/cfg_hold && !window_wait && cfg_hold_ack)/cfg_hold \&\& !window_wait)/
/a_tbl_valid_held:/,+1d
