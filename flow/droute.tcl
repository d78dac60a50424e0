# Detailed routing, antenna check and fill of a partition.
source flow/settings.tcl
source flow/$::env(LEVEL)/settings.tcl
set ::clock_tree_built 1
source flow/read_design.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# DETAILED ROUTE
read_guides $::env(GUIDES)
set_routing_layers -signal $route_bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
detailed_route -output_drc $stage_dir/route_drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $top_layer -verbose 1

# ANTENNAS
check_antennas -report_file $stage_dir/antenna.rpt

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $stage_dir/route.odb
write_def $stage_dir/route.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $stage_dir/route.v
