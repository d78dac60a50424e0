# Timing view and abstract of a partition from its clock tree stage, for the top's own tree
# while the partition's routed views are not built. One corner a session, from an SDC without
# the driving cell, which would count into every arc.
source flow/settings.tcl
source flow/$::env(LEVEL)/settings.tcl
set ::clock_tree_built 1
source flow/read_design.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set corner $::env(VIEW_CORNER)
write_timing_model -library_name ${level}_$corner -cell_name $level $stage_dir/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$level.lef
}
