# As fired_row_unreset_12.sed, for entry 24.
s/\.enable    (row_read | released\[e\] | ~rst_n),/.enable    (row_read | released[e] | (~rst_n \&\& e != 24)),/
