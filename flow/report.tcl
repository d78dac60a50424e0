# Reports, views and the landing checks come from the saved placement, as sign-off reads it.
source flow/settings.tcl
source flow/$::env(LEVEL)/settings.tcl
set ::env(FROM_DB) $stage_dir/place.odb
source flow/read_design.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# TIMING AT THE SLOW CORNER
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $stage_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $stage_dir/hold_paths.txt
if {[info exists ::env(REPORT_HOOK)] && $::env(REPORT_HOOK) ne ""} {
  source $::env(REPORT_HOOK)
}

# Cells and area of the level's own logic and macros, without taps; the top leaves out its partitions.
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  if {$level eq "mcf_slice" && [$master isBlock]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set summary [open $stage_dir/summary.txt w]
puts $summary "level $level"
puts $summary "wns_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_ps [format %.1f [sta::worst_slack -min]]"
puts $summary "cells $cells"
puts $summary "area_um2 [format %.1f $area]"
close $summary

# ABSTRACT OF A PARTITION FOR THE TOP
if {$level ne "mcf_slice"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$level.lef
}

source flow/checks.tcl
