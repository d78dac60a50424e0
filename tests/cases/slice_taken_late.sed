# Each entry takes the slice number on its load edge, one edge after the quadrants' lookup
# register, so an allocation that meets a SLICE_ID write can name one slice and remove another's output.
s/      slice <= alloc_slice_q;/      slice <= cfg_slice_id;/
