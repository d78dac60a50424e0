# Timing of a saved stage in the mode of the given SDC, on the placement's estimate or on
# extracted parasitics where SPEF names them.
source flow/settings.tcl
source flow/$::env(LEVEL)/settings.tcl
set ::clock_tree_built 1
source flow/read_design.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

if {[info exists ::env(SPEF)]} {
  source flow/parasitics.tcl
  read_parasitics $::env(SPEF)
} else {
  set_routing_layers -signal $route_bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
  estimate_parasitics -placement
}
source flow/summary.tcl
