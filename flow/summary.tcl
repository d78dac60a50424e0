# Figures of a stage at each corner, in the mode of the session's SDC, for runs/runs.csv.
set mode [expr {[string match *_shift.sdc $::env(SDC)] ? "shift" : "func"}]
set summary [open $stage_dir/summary_$mode.txt w]
puts $summary "level $level"
puts $summary "mode $mode"
foreach corner [sta::corners] {
  set name [$corner name]
  puts $summary "${name}_wns_ps [format %.1f [sta::worst_slack -max -corner $name]]"
  puts $summary "${name}_tns_ps [format %.1f [sta::total_negative_slack -max -corner $name]]"
  puts $summary "${name}_hold_ps [format %.1f [sta::worst_slack -min -corner $name]]"
  puts $summary "${name}_hold_tns_ps [format %.1f [sta::total_negative_slack -min -corner $name]]"
  report_checks -corner $name -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $stage_dir/setup_${mode}_$name.txt
  report_checks -corner $name -path_delay min -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $stage_dir/hold_${mode}_$name.txt
}

# Cells and area without taps and fill
set cells 0
set area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set inst_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] ne "CORE_SPACER" && ![string match DECAP* [$master getName]]} { set placed_area [expr {$placed_area + $inst_area}] }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]]} continue
  incr cells
  set area [expr {$area + $inst_area}]
}
set core_box [$block getCoreArea]
set core_area [expr {[$core_box dx] * [$core_box dy] / double($dbu * $dbu)}]
puts $summary "cells $cells"
puts $summary "area_um2 [format %.1f $area]"
puts $summary "utilization_pct [format %.2f [expr {100.0 * $placed_area / $core_area}]]"
close $summary
puts "summary: [string map {\n " "} [string trim [read [set file [open $stage_dir/summary_$mode.txt]]]]]"
close $file
