# Functional ECO on a released routed top: the patch of ECO_EDIT goes in, only its cells are
# placed, only the nets that it touches are routed again, and the released cells stay where they are.
source flow/settings.tcl
source flow/$::env(LEVEL)/settings.tcl
set ::clock_tree_built 1
source flow/read_design.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
set_global_routing_layer_adjustment $route_bottom_layer-$top_layer $route_adjustment

# RELEASED CELLS
# Fill gives way to the new cells and is placed again around them at the end. Every other
# released cell is locked while the new ones are legalized.
remove_fillers

# PATCH
global_route -start_incremental
source $::env(ECO_EDIT)
puts "eco: [llength $eco_cells] cells added, $eco_removed removed"
set added {}
foreach inst $eco_cells {
  dict set added [$inst getName] 1
}
set released {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added [$inst getName]]} {
    lappend released $inst
  }
}

foreach inst $released {
  $inst setPlacementStatus LOCKED
}
detailed_placement

# DESIGN RULES OF THE PATCH
# Each allocation slice flop drives the 28 entries' slice flops, beyond the slew limit without
# buffers. Released cells and nets are held, so the repair can only buffer and size the patch.
set patch_nets [lsort $eco_nets]
set held_nets {}
foreach net [$block getNets] {
  if {[lsearch -exact -sorted $patch_nets [$net getName]] < 0 && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
foreach inst $released {
  $inst setDoNotTouch 1
}
estimate_parasitics -placement
repair_design -slew_margin 10
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $released {
  $inst setDoNotTouch 0
}
detailed_placement
foreach inst $released {
  $inst setPlacementStatus PLACED
}
global_connect

# Every net that the patch touched is routed again; a net that it left without pins goes.
set rerouted 0
foreach name $eco_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion.rpt

# TIMING OF THE PATCH
estimate_parasitics -global_routing
report_worst_slack -max > $::env(STAGE_DIR)/slack_groute.txt
report_worst_slack -min >> $::env(STAGE_DIR)/slack_groute.txt
report_checks -path_delay max -group_path_count 10 -digits 1 > $::env(STAGE_DIR)/setup_groute.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $::env(STAGE_DIR)/hold_groute.txt

# DETAILED ROUTE
detailed_route -output_drc $::env(STAGE_DIR)/route_drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $top_layer -verbose 1

check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $::env(STAGE_DIR)/eco.odb
write_def $::env(STAGE_DIR)/eco.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $::env(STAGE_DIR)/eco.v
