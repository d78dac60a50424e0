# Entry 11 keeps its predecessor after the predecessor's last release has been taken, so a
# descriptor that reuses the predecessor's entry holds it back, the mutant that once survived.
s/end else if (fire_valid && fire_last && fire_entry == pred\[e\]) begin/end else if (fire_valid \&\& fire_last \&\& fire_entry == pred[e] \&\& e != 11) begin/
