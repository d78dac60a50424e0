# The dispatch carries the entry of the readout one stage behind it, so links pair it with
# another descriptor's accept.
s/disp_entry <= out_entry;/disp_entry <= mask_entry;/
