# Parasitics of the routed partition and its timing on them, functional mode.
source flow/settings.tcl
source flow/$::env(LEVEL)/settings.tcl
set ::clock_tree_built 1
source flow/read_design.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# EXTRACTION
# Router markers left at a macro pin would stop the extraction; they are counted and reported
# by the routing stage, so the parasitics are kept despite them.
extract_parasitics -ext_model_file $::env(RC_RULES) -allow_connection_faults
write_spef $stage_dir/$level.spef
source flow/parasitics.tcl
read_parasitics $stage_dir/$level.spef

# CLOCK TREE
report_clock_skew > $stage_dir/clock_skew.txt
report_clock_latency > $stage_dir/clock_latency.txt

source flow/summary.tcl
