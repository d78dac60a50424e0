# The top keeps every predecessor that the front end names, also one whose last release it has
# already taken, so an entry reused for the flow's next descriptor can hold back its own predecessor.
s/assign keep_pred = alloc_pred_valid && !finished\[alloc_pred\] && !last_read\[alloc_pred\];/assign keep_pred = alloc_pred_valid;/
