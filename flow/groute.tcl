# Global routing of a partition, with repair on the routes' parasitics at both corners.
source flow/settings.tcl
source flow/$::env(LEVEL)/settings.tcl
set ::clock_tree_built 1
source flow/read_design.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
set_routing_layers -signal $route_bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
set_global_routing_layer_adjustment $route_bottom_layer-$top_layer $route_adjustment
global_route -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $stage_dir/slack_routed.txt

# REPAIR ON THE ROUTES
global_route -start_incremental
# Both modes hold scan_en by case analysis, so design-rule repair would pass its net by. It is
# released for this repair, which keeps a fifth of each slew limit in hand for the detailed
# routes: 23 clock-gate SE pins on scan_en reached 372 ps against 320 after routing (R13).
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
check_placement -verbose
global_connect

# ANTENNAS
check_antennas -report_file $stage_dir/antenna.rpt

write_guides $stage_dir/route.guide
write_db $stage_dir/groute.odb
write_def $stage_dir/groute.def
source flow/summary.tcl
