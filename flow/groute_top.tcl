# Global routing of the top, with repair on the routes' parasitics at both corners.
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
report_worst_slack -min >> $stage_dir/slack_routed.txt

# REPAIR ON THE ROUTES
# Hold repair is held to a small share of the cells. Ports and partitions that miss hold at the
# fast corner by the partitions' insertion cannot be mended on their single wires, and a buffer
# for each would fill the channel beside the front end.
global_route -start_incremental
# Both modes hold scan_en by case analysis, so design-rule repair would pass its net by, and its
# branch into the front end reached 314.7 ps against 283 (T11): it is released for this repair.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin 0 -max_buffer_percent $hold_buffer_percent -warn_on_max_buffer_count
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
