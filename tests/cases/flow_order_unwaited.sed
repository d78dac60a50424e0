# An entry requests its outputs while it waits for the entry before it in its flow, and the
# design's own assertion on it is taken out, so that the testbench's order check must find it.
s/requesting\[e\]\[o\] = pending\[e\]\[o\] & ~waiting\[e\]\[o \/ COPY_OUTPUTS\];/requesting[e][o] = pending[e][o];/
s/|waiting\[e\] |-> grant_row\[e\] == '0);/1'b0 |-> grant_row[e] == '0);/
