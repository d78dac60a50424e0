# A descriptor whose MLID is outside the slice's range becomes the newest entry of the flow that
# shares its link, SL and lower MLID bits, so the flow's next descriptor no longer follows the one before.
s/end else if (alloc_valid & in_range) begin/end else if (alloc_valid) begin/
