# Entry 12's fired-mask row no longer clocks in reset, so the core reset leaves the outputs that
# it fired for the entry's next readout, the mutant of the row's clock gate that once survived.
s/\.enable    (row_read | released\[e\] | ~rst_n),/.enable    (row_read | released[e] | (~rst_n \&\& e != 12)),/
