# The checks stand down only in reset, as in release 1.0, and stay on in scan shift and after it.
s/assign checks_off = \(!rst_n[_q]*\) || scan_en || shifted;/assign checks_off = \1;/
