# Constraints of one mode as the routed level resolves them. The port budgets' reference pins are
# written out, so the file reads without the helper that chose them.
set level $::env(LEVEL)
set ::clock_tree_built 1
read_db $::env(FROM_DB)
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
if {$level eq "mcf_slice"} {
  foreach block {mcf_quadrant mcf_frontend} {
    read_liberty $::env(BLOCK_DIR)/$block/views/${block}_slow.lib
  }
}
set_thread_count $::env(THREADS)

# The parasitics go first, so the reference pins are chosen on the routed clock trees.
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(SDC_OUT)
