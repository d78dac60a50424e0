# Entry 25 never records the entry that follows it, so it is not sent first when that entry
# waits for it, the mutant of the follower's load that once survived.
/^      if (alloc_valid_q && keep_pred && alloc_pred == ENTRY_BITS'(e)) begin$/{
N
s/alloc_pred == ENTRY_BITS'(e)) begin\n        follower\[e\] <= alloc_entry_q;/alloc_pred == ENTRY_BITS'(e) \&\& e != 25) begin\n        follower[e] <= alloc_entry_q;/
}
