# Entry 10's stored flow reads with key bit 5 inverted, the mutant of the stored flow that once
# survived the bench, and the front end's own assertion of one newest entry per flow goes too.
s/assign flow\[e\] = row_flow;/assign flow[e] = e == 10 ? row_flow ^ KEY_BITS'(32) : row_flow;/
/one_tail_per_flow: assert property (/,+3d
