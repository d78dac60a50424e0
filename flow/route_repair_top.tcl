# Timing repair of the routed top on extracted parasitics, at the slow and fast corners, with
# the changed nets routed again. The wires from ports into partitions stay as they are.
source flow/settings.tcl
source flow/$::env(LEVEL)/settings.tcl
set ::clock_tree_built 1
source flow/read_design.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer

# Sign-off also times hold at TT, which this session does not load: revision B met hold at FF
# by 1.1 ps and missed it at TT by 0.7 ps on a port into a scan input, so hold keeps 5 ps here.
# Both modes hold scan_en by case analysis, so the repair below passes its nets by, and on the
# routes they grew past the slew limit that global routing's repair had kept (T12: 343 ps against
# 320 on a branch into the top's registers). A first round repairs only limits, with scan_en free
# and setup aimed a period low, so it changes nothing else.
source $::env(ROUTED_REPAIR_HOOK)
check_placement -verbose
global_connect
check_antennas -report_file $stage_dir/antenna.rpt

write_db $stage_dir/eco.odb
write_def $stage_dir/eco.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $stage_dir/eco.v
