# Timing view of the routed partition at one corner, on its extracted parasitics. Each corner
# has a session of its own, since with several loaded every view takes the slow clock-to-output.
# The SDC has no driving cell, which would otherwise count into every arc.
source flow/settings.tcl
source flow/$::env(LEVEL)/settings.tcl
set ::clock_tree_built 1
source flow/read_design.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set corner $::env(VIEW_CORNER)
write_timing_model -library_name ${level}_$corner -cell_name $level $stage_dir/${level}_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$level.lef
}
