# Hold repair of the scan shift paths (QN to the next SI), which only the shift mode times.
source flow/settings.tcl
source flow/$::env(LEVEL)/settings.tcl
set ::clock_tree_built 1
source flow/read_design.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
estimate_parasitics -placement

repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

write_db $stage_dir/$::env(STAGE_NAME).odb
write_def $stage_dir/$::env(STAGE_NAME).def
