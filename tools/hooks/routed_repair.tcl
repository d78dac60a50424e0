# Repair on extracted parasitics, with the changed nets routed again, by the layout tool's own
# command; sourced by flow/route_repair_top.tcl. The first round repairs only limits, with
# scan_en free and setup aimed a period low.
unset_case_analysis [get_ports scan_en]
repair_routed_timing -extract_args [list -ext_model_file $::env(RC_RULES)] -rounds 1 -skip_hold \
  -setup_margin -1205 -design_args {-slew_margin 10}
set_case_analysis 0 [get_ports scan_en]

repair_routed_timing -extract_args [list -ext_model_file $::env(RC_RULES)] -setup_margin 0 -hold_margin 5
