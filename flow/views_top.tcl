# Timing view and abstract of the routed top at one corner, on its extracted parasitics, with
# the partitions by their own views of the same corner. One corner a session, as for the partitions.
source flow/settings.tcl
source flow/$::env(LEVEL)/settings.tcl
set ::clock_tree_built 1
set corner $::env(VIEW_CORNER)

read_db $::env(FROM_DB)
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
foreach block {mcf_quadrant mcf_frontend} {
  read_liberty $::env(BLOCK_DIR)/$block/views/${block}_$corner.lib
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set_thread_count $::env(THREADS)

write_timing_model -library_name ${level}_$corner -cell_name $level $stage_dir/${level}_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$level.lef
}
