# Entry 3 keeps counting age ticks while it has no release waiting, so its next partial release
# is aged at once and passes the last releases, the mutant of the age's clear that once survived.
s/if (!rst_n || !pending\[e\] || pending_last\[e\] || choose_mask\[e\]) begin/if (!rst_n || (!pending[e] \&\& e != 3) || pending_last[e] || choose_mask[e]) begin/
