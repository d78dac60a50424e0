# The landing checks on a saved placement, with a patch of faults when CHECK_PATCH names one.
source flow/settings.tcl
source flow/$::env(LEVEL)/settings.tcl
set ::env(FROM_DB) $::env(CHECK_DB)
source flow/read_design.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement
if {[info exists ::env(CHECK_PATCH)] && $::env(CHECK_PATCH) ne ""} {
  source $::env(CHECK_PATCH)
}
source flow/checks.tcl
