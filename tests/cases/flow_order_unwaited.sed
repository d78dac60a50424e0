# An entry requests its outputs while it waits for the entry before it in its flow.
s/assign requesting\[e\] = pending\[e\] & ~{QUAD_OUTPUTS{waiting\[e\]}};/assign requesting[e] = pending[e];/
