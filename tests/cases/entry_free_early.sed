# The top returns an entry to the front end from its readout, three cycles before the last
# dispatch, so the entry's next accept can come within six cycles of that dispatch. The top's own
# assertion that a return comes with a dispatch goes too.
s/^    free_entry <= out_entry;$//
s/^  assign free_valid = disp_last_q;$/  assign free_valid = wait_valid \&\& wait_last;\n  assign free_entry = wait_entry;/
/a_free_with_last: assert property/,+1d
