# The skid stage's full flag loses its reset, so desc_ready stays unknown.
s/full <= 1'b0;/full <= full;/
