# As window_no_hold.sed, and the quadrant no longer defers a table access behind a lookup,
# so the two meet on the macros. The quadrant's assertions of the rule go as well.
s/cfg_hold && !window_wait && cfg_hold_ack)/cfg_hold \&\& !window_wait)/
/a_tbl_valid_held:/,+1d
s/assign window_go = window_wait_q & ~alloc_valid_q;/assign window_go = window_wait_q;/
/window_alone :/d
/window_without_allocation :/,+1d
